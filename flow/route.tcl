source [file join [file dirname [info script]] plan.tcl]
source $flow_dir/views.tcl

proc report_routed_timing {stage} {
  global report_dir slow_corner fast_corner
  set file $report_dir/${stage}_timing.txt
  report_worst_slack -max > $file
  report_tns -max >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  foreach clock {clk_core clk_half clk_qtr} {
    puts $clock
    report_checks -path_delay max -scenes $slow_corner -path_group $clock -format end
  }
  report_checks -path_delay max -scenes $slow_corner -group_path_count 5 \
    -fields {slew capacitance fanout input_pin} -format full_clock_expanded >> $file
  report_checks -path_delay min -scenes $fast_corner -group_path_count 1 >> $file
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

read_libraries
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
setup_timing
set_propagated_clock [all_clocks]

# global route
# the M7 spine stripes are obstructions in the floorplan, so the router sees
# two thirds of M7
set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_routed_timing global_route

# repair at global route, only where timing fails
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack < 0 || $hold_slack < 0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin 5
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_routed_timing global_route_repaired
}

# detailed routing starts only on timing within a few ps of the clock
set setup_floor -15
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < $setup_floor} {
  write_db $build_dir/global_routed.odb
  error [format "setup slack %.1f ps after global route, below %d ps" $setup_slack $setup_floor]
}

detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} {
  error "unrouted nets after detailed route"
}
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set report [open $report_dir/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "detailed route: $violations violations"

# the database goes out before extraction, which drops the router's patches
write_db $build_dir/routed.odb

define_process_corner -ext_model_index 0 $slow_corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef
read_spef $build_dir/routed.spef
report_routed_timing route
report_design_area
