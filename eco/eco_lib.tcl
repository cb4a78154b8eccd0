# threshold flavours share one footprint, so a swap moves no pin
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
  return $name
}

proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_states {block} {
  set states {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set states [$net getName] [net_pins $net]
    }
  }
  return $states
}

# nets whose pins changed, and the nets of every new, moved or resized cell
proc touched_nets {block cells_before pins_before} {
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && \
      [dict get $cells_before $name] eq [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# start each new cell at the centre of the cells it connects to; nets of more
# than 40 pins are left out, and cells joined only to new cells follow them
proc place_near {block insts} {
  set placed {}
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || ([lsearch -exact $insts $peer] >= 0 && ![dict exists $placed $peer])} {
            continue
          }
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] == 0} {
        continue
      }
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
  foreach inst $insts {
    if {![dict exists $placed $inst]} {
      error "no place found for [$inst getName]"
    }
  }
}

# scan chains as written by the stitch: a list of {header names}
proc read_chains {file} {
  set chains {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain } $line]} {
      lappend chains [list $line {}]
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      set last [lindex $chains end]
      lset chains end [list [lindex $last 0] [concat [lindex $last 1] [list $name]]]
    }
  }
  close $handle
  return $chains
}

proc write_chains {chains file} {
  set handle [open $file w]
  foreach chain $chains {
    lassign $chain header names
    regsub {length \d+} $header "length [llength $names]" header
    puts $handle $header
    foreach name $names {
      puts $handle "  $name"
    }
  }
  close $handle
}

# a new flop goes in after the nearest flop of its domain that is not last
# on its chain, so that no scan output port moves
proc join_chain {block chains inst domain} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] header names
    if {![regexp "domain $domain " $header]} {
      continue
    }
    for {set position 0} {$position < [llength $names] - 1} {incr position} {
      set peer [$block findInst [lindex $names $position]]
      lassign [$peer getLocation] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $index $position]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no $domain chain for [$inst getName]"
  }
  lassign $best index position
  lassign [lindex $chains $index] header names
  set before [$block findInst [lindex $names $position]]
  set after [$block findInst [lindex $names $position+1]]
  # the link may pass through buffers that repair added, so the new flop
  # takes over the next flop's scan input net as it stands
  set link [[$after findITerm SI] getNet]
  [$inst findITerm SI] connect $link
  set output [[$inst findITerm QN] getNet]
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect $output
  lset chains $index [list $header [linsert $names $position+1 [$inst getName]]]
  puts "eco: [$inst getName] joins chain $index after [$before getName]"
  return $chains
}

proc count_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

# cells that are new, moved or resized, or that gained a connection
proc changed_cells {block cells_before pins_before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || \
      [dict get $cells_before $name] ne [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]} {
      dict set changed $name $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set old [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[lsearch -exact -sorted $old "[$inst getName]/[[$iterm getMTerm] getName]"] < 0} {
        dict set changed [$inst getName] $inst
      }
    }
  }
  return $changed
}

proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]]
  }
  return $guides
}

proc restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested connected
    set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $created setIsConnectedToTerm $connected
  }
}

proc drc_nets {report} {
  set names {}
  if {[file exists $report]} {
    set handle [open $report]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $handle]] {
      lappend names $name
    }
    close $handle
  }
  return [lsort -unique $names]
}

# The routed database keeps every net's guides, and a router in a new session
# takes each net with a guide as one to route: it assigned tracks to all of
# them over their own wires and stopped on broken nets (route-6). So only the
# nets to route keep guides and lose their wires. Wires held fixed round a
# new pin can leave it no legal path, so untouched nets with a guide within
# a micron of a changed cell are routed again too, and a pass that ends with
# violations routes their nets again, up to three passes.
proc route_touched {block touched changed name} {
  global report_dir
  global_route -end_incremental -congestion_report_file $report_dir/${name}_congestion.rpt

  set reach [ord::microns_to_dbu 1.0]
  set regions {}
  foreach inst [dict values $changed] {
    set box [$inst getBBox]
    lappend regions [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set ux0 [tcl::mathfunc::min {*}[lmap region $regions {lindex $region 0}]]
  set uy0 [tcl::mathfunc::min {*}[lmap region $regions {lindex $region 1}]]
  set ux1 [tcl::mathfunc::max {*}[lmap region $regions {lindex $region 2}]]
  set uy1 [tcl::mathfunc::max {*}[lmap region $regions {lindex $region 3}]]
  set saved {}
  set near 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set guides [guide_list $net]
    if {[llength $guides] == 0} {
      continue
    }
    set close 0
    foreach guide $guides {
      lassign $guide - - x0 y0 x1 y1
      if {$x0 >= $ux1 || $ux0 >= $x1 || $y0 >= $uy1 || $uy0 >= $y1} {
        continue
      }
      foreach region $regions {
        lassign $region rx0 ry0 rx1 ry1
        if {$x0 < $rx1 && $rx0 < $x1 && $y0 < $ry1 && $ry0 < $y1} {
          set close 1
          break
        }
      }
      if {$close} {
        break
      }
    }
    if {$close} {
      dict set touched [$net getName] $net
      incr near
    } else {
      dict set saved [$net getName] $guides
      $net clearGuides
    }
  }
  puts "$name: [dict size $touched] nets to route, $near of them near [dict size $changed] changed cells"

  set drc_report $report_dir/${name}_drc.rpt
  for {set pass 1} {1} {incr pass} {
    foreach net [dict values $touched] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    file delete -force $drc_report
    detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
    set violations [count_violations $drc_report]
    puts "$name: pass $pass, $violations routing violations"
    if {$violations == 0 || $pass == 3} {
      break
    }
    set added 0
    foreach net_name [drc_nets $drc_report] {
      if {[dict exists $saved $net_name]} {
        set net [$block findNet $net_name]
        restore_guides $net [dict get $saved $net_name]
        dict unset saved $net_name
        dict set touched $net_name $net
        incr added
      }
    }
    puts "$name: pass $pass, $added more nets to route"
  }
  if {![design_is_routed]} {
    error "unrouted nets after $name"
  }
  if {$violations > 0} {
    error "$violations routing violations after $name"
  }
  return $touched
}

proc eco_figures {} {
  return [format "setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# the SPEF goes out for the next step, which reads it rather than extract in
# a session that still has to route
proc extract_and_report {prefix name corner} {
  global platform_dir report_dir
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $prefix.spef
  read_parasitics $prefix.spef
  puts "$name: [eco_figures]"
  set file $report_dir/${name}_timing.txt
  report_worst_slack -max > $file
  report_tns -max >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
  set eco_pins [get_pins -quiet eco_*/Y]
  if {[llength $eco_pins] > 0} {
    report_checks -path_delay max -through $eco_pins -group_path_count 3 >> $file
    report_checks -path_delay min -through $eco_pins -group_path_count 3 >> $file
  }
}
