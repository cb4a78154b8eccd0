set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/plan.tcl
source $flow_dir/scan_lib.tcl
source $flow_dir/checks.tcl

set database $build_dir/placed.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "checking $database"

set results {}
proc record {name faults {detail ""}} {
  global results
  if {[llength $faults] == 0} {
    lappend results [list PASS $name $detail]
  } else {
    set shown [lrange $faults 0 9]
    if {[llength $faults] > 10} {
      lappend shown "... [expr {[llength $faults] - 10}] more"
    }
    lappend results [list FAIL $name [join $shown "; "]]
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

lassign [box_list [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_list [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [microns [expr {$core_x1 - $core_x0}]]
set core_height [microns [expr {$core_y1 - $core_y0}]]

# utilization
set cell_area 0.0
set macro_area 0.0
# fillers only take up the rows that the cells leave free
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^FILLER} [$master getName]]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
# placed cells still have the growth of repair, the tree and hold buffers
# ahead; a finished layout must sit at the target
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set low [expr {$utilization_target - 0.01}]
} else {
  set low [expr {$utilization_target / $cell_growth - 0.03}]
}
set high [expr {$utilization_target + 0.01}]
set faults {}
if {$utilization < $low || $utilization > $high} {
  lappend faults [format "utilization %.3f outside %.3f to %.3f" $utilization $low $high]
}
# a speed grade keeps the release's outline, so its utilization is only
# reported against that core
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  lappend results [list INFO utilization [format "%.3f of the release's core (%.0f um2 of cells, %.0f um2 of macros)" \
    $utilization $cell_area $macro_area]]
} else {
  record utilization $faults [format "%.3f of the core, %.3f to %.3f on the way to %.2f" \
    $utilization $low $high $utilization_target]
}

# outline
set faults {}
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - $aspect_ratio) > 0.02} {
  lappend faults [format "core ratio %.3f, planned %.2f" $ratio $aspect_ratio]
}
if {$core_width <= $core_height} {
  lappend faults "long edges are not south and north"
}
# the top places the die, so it keeps the ratio too
set die_width [microns [expr {$die_x1 - $die_x0}]]
set die_height [microns [expr {$die_y1 - $die_y0}]]
set die_ratio [expr {$die_width / $die_height}]
if {abs($die_ratio - $aspect_ratio) > 0.005} {
  lappend faults [format "die ratio %.3f, planned %.2f" $die_ratio $aspect_ratio]
}
record outline $faults [format "core %.3f x %.3f um, ratio %.3f, die %.3f x %.3f um, ratio %.3f" \
  $core_width $core_height $ratio $die_width $die_height $die_ratio]

# macros
set macros [block_macros $block]
set faults [macro_faults $block]
if {[llength $macros] == 0} {
  lappend faults "no macros"
}
record macros $faults "[llength $macros] macros legal, channels of $macro_channel um free"

# pins toward the logic: the cells on a macro's nets lie on its pin side
set faults {}
set facing {}
foreach inst $macros {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    # clocks and broadcast nets say nothing about where the macro's logic is
    if {[llength [$net getITerms]] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock]} {
        continue
      }
      lassign [box_list [$cell getBBox]] cx0 cy0 cx1 cy1
      set sum_x [expr {$sum_x + ($cx0 + $cx1) / 2.0}]
      set sum_y [expr {$sum_y + ($cy0 + $cy1) / 2.0}]
      incr count
    }
  }
  set side [macro_pin_side $inst]
  if {$count == 0} {
    lappend faults "[$inst getName] reaches no cells"
    continue
  }
  set dx [expr {$sum_x / $count - $centre_x}]
  set dy [expr {$sum_y / $count - $centre_y}]
  set toward [dict get {west {-1 0} east {1 0} south {0 -1} north {0 1}} $side]
  set reach [expr {[lindex $toward 0] * $dx + [lindex $toward 1] * $dy}]
  if {$reach <= 0} {
    lappend faults [format "%s faces %s, its logic lies %.1f um behind" [$inst getName] $side [microns [expr {-$reach}]]]
  }
  dict incr facing $side
}
record orientation $faults "pins face their logic: $facing"

# ports on their planned edges and spans
set faults {}
set checked 0
foreach {edge from to items} $pin_plan {
  foreach port [expand_ports $items] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      lappend faults "$port missing"
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      lappend faults "$port unplaced"
      continue
    }
    lassign [box_list [[lindex $bpins 0] getBBox]] px0 py0 px1 py1
    set sides {}
    if {$px0 == $die_x0} { lappend sides west }
    if {$px1 == $die_x1} { lappend sides east }
    if {$py0 == $die_y0} { lappend sides south }
    if {$py1 == $die_y1} { lappend sides north }
    if {$edge ni $sides} {
      lappend faults "$port on {$sides}, planned $edge"
      continue
    }
    if {$edge in {north south}} {
      set along [expr {double(($px0 + $px1) / 2 - $die_x0) / ($die_x1 - $die_x0)}]
    } else {
      set along [expr {double(($py0 + $py1) / 2 - $die_y0) / ($die_y1 - $die_y0)}]
    }
    if {$along < $from - 0.005 || $along > $to + 0.005} {
      lappend faults [format "%s at %.3f of the %s edge, planned %.3f to %.3f" $port $along $edge $from $to]
    }
    incr checked
  }
}
record ports $faults "$checked ports on their edges"

# scan chains
set faults {}
set dividers [divider_flops $block]
set on_chain {}
set lengths {}
set chain_count 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  lassign [trace_chain $block "$scan_in_port\[$index\]"] flops end
  if {[llength $flops] == 0} {
    lappend faults "$scan_in_port\[$index\] reaches no scan flop"
    continue
  }
  if {$end ne "$scan_out_port\[$index\]"} {
    lappend faults "chain $index ends on '$end'"
  }
  set domains {}
  foreach name $flops {
    if {[dict exists $on_chain $name]} {
      lappend faults "$name is on chains [dict get $on_chain $name] and $index"
    }
    dict set on_chain $name $index
    dict set domains [flop_domain [$block findInst $name]] 1
  }
  if {[dict size $domains] != 1} {
    lappend faults "chain $index mixes domains [dict keys $domains]"
  }
  dict lappend lengths [lindex [dict keys $domains] 0] [llength $flops]
  incr chain_count
}
set members {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set name [$inst getName]
  if {$name in $dividers} {
    if {[dict exists $on_chain $name]} {
      lappend faults "divider $name is on a chain"
    }
    continue
  }
  dict incr members [flop_domain $inst]
  if {![dict exists $on_chain $name]} {
    lappend faults "$name is on no chain"
  }
}
set total 0
dict for {domain count} $members {
  incr total $count
}
set longest [expr {($total + $scan_chain_count - 1) / $scan_chain_count}]
while 1 {
  set needed 0
  dict for {domain count} $members {
    incr needed [expr {($count + $longest - 1) / $longest}]
  }
  if {$needed <= $scan_chain_count} {
    break
  }
  incr longest
}
set summary {}
dict for {domain list} $lengths {
  set low [tcl::mathfunc::min {*}$list]
  set high [tcl::mathfunc::max {*}$list]
  if {$high - $low > 1} {
    lappend faults "$domain chains range from $low to $high"
  }
  if {$high > $longest} {
    lappend faults "$domain has a chain of $high, above the common maximum $longest"
  }
  lappend summary "$domain [llength $list] x $low..$high"
}
if {$chain_count != $scan_chain_count} {
  lappend faults "$chain_count chains, planned $scan_chain_count"
}
record scan $faults "[join $summary {, }]; dividers off chain: $dividers"

# routing layers
set faults {}
set top [$tech findLayer $spine_layer]
set top_level [$top getRoutingLevel]
if {[$block getMaxRoutingLayer] <= 0 || [$block getMaxRoutingLayer] > $top_level} {
  lappend faults "block routing limit is level [$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "[$net getName] has a wire on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend faults "pin [$bterm getName] on [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne $spine_layer} {
        lappend faults "supply pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
record layers $faults "routing up to [$block getMaxRoutingLayer] ($spine_layer), supply pins on $spine_layer"

# M7 spine blockages against the track grid
set faults {}
set tracks [[$block findTrackGrid $top] getGridX]
set half [expr {[$top getPitchX] / 2}]
set expected {}
for {set first $spine_first_track} {$first < [llength $tracks]} {incr first $spine_period_tracks} {
  set last [expr {min($first + $spine_tracks, [llength $tracks]) - 1}]
  lappend expected [list [expr {max([lindex $tracks $first] - $half, $die_x0)}] [expr {min([lindex $tracks $last] + $half, $die_x1)}]]
}
set found {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $top} {
    continue
  }
  if {[$box yMin] > $die_y0 || [$box yMax] < $die_y1} {
    lappend faults "blockage at x [microns [$box xMin]] does not span the die"
  }
  lappend found [list [$box xMin] [$box xMax]]
}
set found [lsort -integer -index 0 $found]
if {$found ne $expected} {
  lappend faults "[llength $found] blockages on $spine_layer, expected [llength $expected] at 16 of every 48 tracks"
}
set blocked_tracks 0
foreach track $tracks {
  foreach span $found {
    if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
      incr blocked_tracks
      break
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $top} {
        continue
      }
      foreach span $found {
        if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
          lappend faults "[$net getName] has $spine_layer at x [microns [$box xMin]] inside the spine"
          break
        }
      }
    }
  }
}
record spine $faults [format "%d blockages, %d of %d tracks blocked (%.1f%%)" [llength $found] \
  $blocked_tracks [llength $tracks] [expr {100.0 * $blocked_tracks / [llength $tracks]}]]

# taps in every row
set faults {}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
foreach row [$block getRows] {
  lassign [box_list [$row getBBox]] x0 y0 x1 y1
  set found_tap 0
  if {[dict exists $taps $y0]} {
    foreach x [dict get $taps $y0] {
      if {$x >= $x0 && $x < $x1} {
        set found_tap 1
        break
      }
    }
  }
  if {!$found_tap} {
    lappend faults [format "row %s (%.2f um wide at y %.2f) has no tap" [$row getName] [microns [expr {$x1 - $x0}]] [microns $y0]]
  }
}
record taps $faults "[llength [$block getRows]] rows"

record supply [supply_faults $block] "every instance on VDD and VSS"

# threshold voltage mix
# fill and taps are no logic, so they are left out of the count
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {double($slvt_cells) / max($logic_cells, 1)}]
set faults {}
if {$slvt_share > $slvt_share_max} {
  lappend faults [format "SLVT %.1f%% of cells, over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
}
record slvt $faults [format "%d of %d cells SLVT (%.1f%%)" $slvt_cells $logic_cells [expr {100 * $slvt_share}]]

# report
set failed 0
set handle [open $report_dir/check_[file rootname [file tail $database]].txt w]
foreach result $results {
  lassign $result verdict name detail
  set line [format "%-4s %-12s %s" $verdict $name $detail]
  puts $line
  puts $handle $line
  if {$verdict eq "FAIL"} {
    incr failed
  }
}
set passed [llength [lsearch -all -index 0 $results PASS]]
set line "$passed passed, $failed failed"
puts $line
puts $handle $line
close $handle
exit [expr {$failed > 0}]
