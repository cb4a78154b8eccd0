source [file join [file dirname [info script]] plan.tcl]
source $flow_dir/views.tcl
source $flow_dir/reports.tcl
source $flow_dir/nets.tcl

read_libraries
read_db $build_dir/global_routed_hold.odb
set ::clock_tree_built 1
read_constraints $sdc_flow
setup_timing
set_propagated_clock [all_clocks]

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
rename_instance_named_nets [ord::get_db_block]
write_db $build_dir/routed.odb

define_process_corner -ext_model_index 0 $slow_corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef
read_parasitics $build_dir/routed.spef
report_routed_timing route
report_design_area
