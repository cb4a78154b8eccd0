source [file join [file dirname [info script]] plan.tcl]
source $flow_dir/views.tcl
source $flow_dir/nets.tcl

set final_dir $build_dir/final
file mkdir $final_dir

read_libraries
read_db $build_dir/routed_eco.odb
set ::clock_tree_built 1
read_constraints $sdc_flow
setup_timing
set_propagated_clock [all_clocks]

# fill
# plain fillers only, since decap cells added after routing can break
# spacing to the wires; each threshold voltage needs its own
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

set block [ord::get_db_block]
rename_instance_named_nets $block

# the database and the DEF go out before extraction, which drops the
# router's patches
write_db $final_dir/$design_name.odb
write_def $final_dir/$design_name.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final_dir/final.v

# final timing
define_process_corner -ext_model_index 0 $slow_corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design_name.spef
read_parasitics $final_dir/$design_name.spef
set file $report_dir/final_timing.txt
report_worst_slack -max > $file
report_tns -max >> $file
report_worst_slack -min >> $file
report_tns -min >> $file
report_checks -path_delay max -scenes $slow_corner -group_path_count 5 \
  -fields {slew capacitance fanout input_pin} -format full_clock_expanded >> $file
report_checks -path_delay min -scenes $fast_corner -group_path_count 1 >> $file
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
