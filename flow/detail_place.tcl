source [file join [file dirname [info script]] plan.tcl]
source $flow_dir/views.tcl

read_libraries
read_db $build_dir/global_place.odb
read_constraints $sdc_flow
setup_timing
set block [ord::get_db_block]

buffer_ports

# buffer_ports leaves clock inputs alone, and scan_clk reaches only the
# clock muxes, so it gets its port buffer here
set port_box [[$block findBTerm scan_clk] getBBox]
set location [list [ord::dbu_to_microns [$port_box xMax]] [ord::dbu_to_microns [$port_box yMin]]]
# the muxes are kept cells, which insert_buffer refuses to touch
set loads [get_pins -of_objects [get_nets scan_clk] -filter "direction == input"]
set muxes [lsort -unique [lmap pin $loads {sta::sta_to_db_inst [$pin instance]}]]
foreach inst $muxes {
  $inst setDoNotTouch 0
}
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets scan_clk] \
  -load_pins $loads -location $location -buffer_name scan_clk_input -net_name scan_clk_buffered
foreach inst $muxes {
  $inst setDoNotTouch 1
}

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/placed.odb
write_timing_reports place
report_design_area
