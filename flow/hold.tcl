source [file join [file dirname [info script]] plan.tcl]
source $flow_dir/views.tcl

# one corner a session, FF first and then SS: with both loaded, a divided
# clock takes the slow latency up to its divider at the fast corner too, and
# repair mends hold misses that sign-off, one corner at a time, never sees.
# The SS pass only adds delay, so FF stays met, and it keeps SS setup.
set hold_corner $::env(HOLD_CORNER)
set corners [list $hold_corner [dict get $corners $hold_corner]]
set hold_margin 6

read_libraries
read_db $build_dir/$::env(HOLD_INPUT)
set ::clock_tree_built 1
read_constraints $sdc_flow
setup_timing
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/$::env(HOLD_OUTPUT)
set file $report_dir/cts_hold_${hold_corner}_timing.txt
report_worst_slack -min > $file
report_tns -min >> $file
report_checks -path_delay min -group_path_count 5 >> $file
report_worst_slack -min
report_tns -min
report_design_area
report_worst_slack -max
report_tns -max
