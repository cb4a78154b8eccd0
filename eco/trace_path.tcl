source [file join [file dirname [info script]] .. flow plan.tcl]
source $flow_dir/views.tcl

read_libraries
read_db $::env(TRACE_DB)
set ::clock_tree_built 1
read_constraints $sdc_flow
setup_timing
set_propagated_clock [all_clocks]
read_parasitics $::env(TRACE_SPEF)

# a port or a pin at each end, and no endpoint for the worst path from the
# start
proc trace_point {name} {
  concat [get_ports -quiet $name] [get_pins -quiet $name]
}
set ends [list -from [trace_point $::env(TRACE_FROM)]]
if {[info exists ::env(TRACE_TO)] && $::env(TRACE_TO) ne ""} {
  lappend ends -to [trace_point $::env(TRACE_TO)]
}
report_checks -path_delay max -scenes $slow_corner {*}$ends -digits 2 \
  -fields {slew capacitance fanout input_pin net} -format full_clock_expanded

# each net on the data path, with its load at SS
foreach path [find_timing_paths -path_delay max -scenes $slow_corner {*}$ends] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_net -of_objects $pin]
    puts "trace net [get_full_name $net]"
    report_net -digits 3 [get_full_name $net]
  }
}
