source [file join [file dirname [info script]] plan.tcl]
source $flow_dir/views.tcl

# one corner a session, FF and then SS, as for hold after the tree
set hold_corner $::env(HOLD_CORNER)
set corners [list $hold_corner [dict get $corners $hold_corner]]
set hold_margin 5

read_libraries
read_db $build_dir/$::env(HOLD_INPUT)
set ::clock_tree_built 1
read_constraints $sdc_flow
setup_timing
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment $signal_layers 0.25

estimate_parasitics -global_routing
report_worst_slack -min
report_tns -min
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_hold_${hold_corner}.rpt

estimate_parasitics -global_routing
write_db $build_dir/$::env(HOLD_OUTPUT)
set file $report_dir/global_route_hold_${hold_corner}_timing.txt
report_worst_slack -min > $file
report_tns -min >> $file
report_checks -path_delay min -group_path_count 5 >> $file
report_worst_slack -min
report_tns -min
report_design_area
report_worst_slack -max
report_tns -max
