source [file join [file dirname [info script]] .. flow plan.tcl]
source $flow_dir/views.tcl
source $flow_dir/nets.tcl

set final_dir $build_dir/final
file mkdir $final_dir

read_libraries
read_db $build_dir/$::env(ECO_INPUT)
set ::clock_tree_built 1
read_constraints $sdc_flow
setup_timing
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# cell spans by row, sorted by their west edge
set spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [ord::microns_to_dbu $row_height]} {
    dict lappend spans $y [list [$box xMin] [$box xMax]]
  }
}
set starts {}
dict for {y row} $spans {
  set row [lsort -integer -index 0 $row]
  dict set spans $y $row
  dict set starts $y [lmap span $row {lindex $span 0}]
}

# the release's fill goes back under its own names wherever no new or
# resized cell took its place; cells never overlap, so only the last span
# that starts west of a filler's east edge can cover it
set handle [open $build_dir/eco_fill.txt]
set restored 0
set dropped {}
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $spans $y]} {
    set index [lsearch -integer -sorted -bisect [dict get $starts $y] [expr {$x1 - 1}]]
    if {$index >= 0 && [lindex [dict get $spans $y] $index 1] > $x} {
      set free 0
    }
  }
  if {!$free} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $handle
puts "eco fill: $restored fillers restored, [llength $dropped] dropped: [join $dropped { }]"

# new fill in the gaps that are left, under a prefix of its own
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement -prefix ECO_FILLER_ $fillers
check_placement -verbose
global_connect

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
