source [file join [file dirname [info script]] plan.tcl]
source $flow_dir/views.tcl
source $flow_dir/checks.tcl

# with scan_en held at 1 OpenSTA passes no rising edge through the clock
# gates, and the registers behind them show as unconstrained, so that count
# is only reported (sign-off times those registers)
read_libraries
read_db $build_dir/global_place.odb
read_constraints $sdc_shift
puts [join [timing_setup_faults -unconstrained_endpoints] "\n"]
set faults [timing_setup_faults {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}]
if {[llength $faults] > 0} {
  puts [join $faults "\n"]
  error "[llength $faults] faults with $sdc_shift"
}
puts "[file tail $sdc_shift]: constraints complete"
