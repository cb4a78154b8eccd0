source [file join [file dirname [info script]] plan.tcl]
source $flow_dir/views.tcl
source $flow_dir/reports.tcl

read_libraries
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $sdc_flow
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

# setup repair at global route, only where it fails; hold follows in a
# session of its own at the fast corner alone
set setup_slack [sta::worst_slack_cmd max]
if {$setup_slack < 0} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_routed_timing global_route_repaired
}

# detailed routing starts only on timing within a few ps of the clock.
# Extracted setup after detailed routing came out 13 ps better than the
# global-route estimate in route-3, and the ECO stage repairs the rest on
# the routed database.
set setup_floor -25
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
write_db $build_dir/global_routed.odb
if {$setup_slack < $setup_floor} {
  error [format "setup slack %.1f ps after global route, below %d ps" $setup_slack $setup_floor]
}
