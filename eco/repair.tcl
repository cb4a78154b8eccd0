source [file join [file dirname [info script]] .. flow plan.tcl]
source $flow_dir/views.tcl
source $flow_dir/scan_lib.tcl
source $flow_dir/nets.tcl
source [file join [file dirname [info script]] eco_lib.tcl]

# one corner a session, as in the release's own repair
set eco_step $::env(ECO_STEP)
set eco_corner $::env(ECO_CORNER)
set eco_input $build_dir/$::env(ECO_INPUT)
set eco_output $build_dir/$::env(ECO_OUTPUT)
set eco_name eco_${eco_step}_$eco_corner
set corners [list $eco_corner [dict get $corners $eco_corner]]

read_libraries
read_db $eco_input
set ::clock_tree_built 1
read_constraints $sdc_flow
setup_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the SPEF of the step before; extraction here would drop the router's
# patches on every net that is not routed again
read_parasitics [file rootname $eco_input].spef
set before [eco_figures]
puts "$eco_name before: $before"

set rules [expr {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
switch $eco_step {
  hold {
    set needed [expr {[sta::worst_slack_cmd min] < 0}]
  }
  setup {
    set needed [expr {[sta::worst_slack_cmd max] < 0 || $rules}]
  }
  default {
    error "unknown eco step $eco_step"
  }
}
if {!$needed} {
  file copy -force $eco_input $eco_output
  file copy -force [file rootname $eco_input].spef [file rootname $eco_output].spef
  puts "$eco_name: nothing to repair"
  exit
}

set cells_before [cell_states $block]
set pins_before [net_states $block]
global_route -start_incremental

# only endpoints that fail are repaired, since the incremental route leaves
# every other wire where it was
switch $eco_step {
  hold {
    repair_timing -hold -hold_margin 0
  }
  setup {
    repair_design
    repair_timing -setup -skip_pin_swap
  }
}

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[dict get $cells_before $name] eq [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set touched [touched_nets $block $cells_before $pins_before]
set changed [changed_cells $block $cells_before $pins_before]
set routed [route_touched $block $touched $changed $eco_name]
puts "$eco_name: [dict size $routed] nets routed again: [join [dict keys $routed] { }]"

rename_instance_named_nets $block
write_db $eco_output
extract_and_report [file rootname $eco_output] $eco_name $eco_corner
puts "$eco_name after: [eco_figures], before: $before"
