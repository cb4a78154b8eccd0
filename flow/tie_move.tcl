source [file join [file dirname [info script]] plan.tcl]
source $flow_dir/views.tcl
source $project_dir/eco/eco_lib.tcl

# Synthesis shares one tie cell between far loads, and repair leaves tie
# nets alone, so a tie cell that drives a pin over its slew limit is moved
# to the centre of its loads. The cells are found in a session of their own
# (TIE_STEP=find), since extraction drops the router's patches, once at each
# corner (TIE_CORNER): a tie net can pass at SS and miss at FF, as one did
# by 0.9 ps in grade-3.
set tie_step $::env(TIE_STEP)
set tie_input $build_dir/$::env(TIE_INPUT)
set tie_corner [expr {$tie_step eq "find" ? $::env(TIE_CORNER) : $slow_corner}]
set corners [list $tie_corner [dict get $corners $tie_corner]]

read_libraries
read_db $tie_input
set ::clock_tree_built 1
read_constraints $sdc_flow
setup_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

if {$tie_step eq "find"} {
  define_process_corner -ext_model_index 0 $tie_corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/tie_find_$tie_corner.spef
  read_parasitics $build_dir/tie_find_$tie_corner.spef
  tee -quiet -variable violators {report_check_types -max_slew -violators}
  set ties {}
  set other 0
  foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $violators] {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
      incr other
      continue
    }
    set inst [$block findInst $inst_name]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $term_name] getNet]}]
    set tie [expr {$net eq "NULL" ? "" : [tie_driver $net]}]
    if {$tie eq ""} {
      incr other
      continue
    }
    dict set ties [$tie getName] 1
  }
  set handle [open $build_dir/tie_moves_$tie_corner.txt w]
  foreach name [dict keys $ties] {
    puts $handle $name
  }
  close $handle
  puts "tie_find: [dict size $ties] tie cells over the slew limit at $tie_corner, $other other pins over it"
  if {$other > 0} {
    puts $violators
  }
  exit
}

# move
set names {}
foreach corner [list $slow_corner $fast_corner] {
  set handle [open $build_dir/tie_moves_$corner.txt]
  lappend names {*}[lsearch -all -inline -not [split [read $handle] \n] {}]
  close $handle
}
set names [lsort -unique $names]
set tie_output $build_dir/$::env(TIE_OUTPUT)
if {[llength $names] == 0} {
  file copy -force $tie_input $tie_output
  puts "tie_move: nothing to move"
  exit
}

set cells_before [cell_states $block]
set pins_before [net_states $block]
global_route -start_incremental
set moved {}
foreach name $names {
  set tie [$block findInst $name]
  set net NULL
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $tie} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set from [$tie getLocation]
  $tie setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  lappend moved $tie
  puts "tie_move: $name from $from to the centre of its [llength $xs] loads"
}

# legalize the moved cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach tie $moved {
  puts "tie_move: [$tie getName] placed at [$tie getLocation]"
}

# routing
# Only the tie nets and the nets with a guide within a micron of a moved
# cell keep their guides and lose their wires, as in the release 1.1 ECO.
# The router can still stop on an untouched pin with no access point
# (DRT-1231), so that pin's net joins them and the pass runs again.
set changed [changed_cells $block $cells_before $pins_before]
set touched [touched_nets $block $cells_before $pins_before]
global_connect
global_route -end_incremental -congestion_report_file $report_dir/tie_move_congestion.rpt

set reach [ord::microns_to_dbu 1.0]
set regions {}
foreach inst [dict values $changed] {
  set box [$inst getBBox]
  lappend regions [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set saved {}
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
    foreach region $regions {
      lassign $region rx0 ry0 rx1 ry1
      if {$x0 < $rx1 && $rx0 < $x1 && $y0 < $ry1 && $ry0 < $y1} {
        set close 1
      }
    }
  }
  if {$close} {
    dict set touched [$net getName] $net
  } else {
    dict set saved [$net getName] $guides
    $net clearGuides
  }
}

set drc_report $report_dir/tie_move_drc.rpt
set route_log $report_dir/tie_move_route.log
for {set pass 1} {1} {incr pass} {
  puts "tie_move: pass $pass, [dict size $touched] nets to route"
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file delete -force $drc_report $route_log
  set failed [catch {tee -file $route_log [list detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1]} message]
  set added 0
  if {$failed} {
    set handle [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {[llength $pins] == 0 || $pass == 4} {
      error "tie_move: detailed_route stopped: $message"
    }
    foreach {- pin} $pins {
      # the router prints the name as the database holds it, brackets escaped
      regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [regsub -all {\\} $inst_name {}]]
      }
      if {$inst eq "NULL"} {
        error "tie_move: no instance $inst_name"
      }
      set net [[$inst findITerm $term_name] getNet]
      set name [$net getName]
      if {![dict exists $touched $name]} {
        if {[dict exists $saved $name]} {
          restore_guides $net [dict get $saved $name]
          dict unset saved $name
        }
        dict set touched $name $net
        incr added
      }
      puts "tie_move: pass $pass stopped on $pin, net $name routed again"
    }
    if {$added == 0} {
      error "tie_move: detailed_route stopped on pins already routed: $message"
    }
    continue
  }
  set violations [count_violations $drc_report]
  puts "tie_move: pass $pass, $violations routing violations"
  if {$violations == 0 || $pass == 4} {
    break
  }
  foreach name [drc_nets $drc_report] {
    if {[dict exists $saved $name]} {
      set net [$block findNet $name]
      restore_guides $net [dict get $saved $name]
      dict unset saved $name
      dict set touched $name $net
    }
  }
}
if {![design_is_routed]} {
  error "unrouted nets after tie_move"
}
if {$violations > 0} {
  error "$violations routing violations after tie_move"
}
write_db $tie_output
puts "tie_move: [llength $moved] tie cells moved, [dict size $touched] nets routed"
