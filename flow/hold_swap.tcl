source [file join [file dirname [info script]] plan.tcl]
source $flow_dir/views.tcl
source $flow_dir/nets.tcl

# Sign-off reads the constraints after the parasitics, so at_mean_arrival
# picks its reference register from extracted latencies. The ECO steps read
# them first, and on the grade that put the PHY arrivals about 13 ps later
# than sign-off does, which hid hold misses at FF. This step times FF as
# sign-off does and slows the first fast buffer on each PHY path that
# misses, by a swap to the slower threshold flavour of the same footprint, so
# no wire moves.
set hold_input $build_dir/$::env(HOLD_INPUT)
set hold_output $build_dir/$::env(HOLD_OUTPUT)
set hold_margin 3
set corners [list $fast_corner [dict get $corners $fast_corner]]

read_libraries
read_db $hold_input
set ::clock_tree_built 1
setup_timing
set block [ord::get_db_block]
rename_instance_named_nets $block

define_process_corner -ext_model_index 0 $fast_corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/hold_swap.spef
read_parasitics $build_dir/hold_swap.spef
read_constraints $sdc_func
set_propagated_clock [all_clocks]

set before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "hold_swap before: hold %.1f ps at %s" $before $fast_corner]

# buffers on missing PHY paths
# A path still under the margin after a round gets its next fast buffer.
set db [ord::get_db]
set swaps {}
for {set round 0} {$round < 3} {incr round} {
  set swapped 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
    set points [get_property $path_end points]
    set start [get_full_name [get_property [lindex $points 0] pin]]
    if {![regexp {^(phy_data\[\d+\]|phy_valid)$} $start]} {
      continue
    }
    foreach point [lrange $points 1 end-1] {
      set buffer [get_full_name [[get_property $point pin] instance]]
      set inst [$block findInst $buffer]
      if {[regexp {^(BUFx\w+)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> footprint]} {
        $inst swapMaster [$db findMaster ${footprint}_ASAP7_75t_R]
        dict set swaps $buffer ${footprint}_ASAP7_75t_R
        incr swapped
        break
      }
    }
  }
  if {$swapped == 0} {
    break
  }
}

set after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set summary [format "hold %.1f ps at %s, %d buffers swapped, before: hold %.1f ps" $after $fast_corner [dict size $swaps] $before]
puts "hold_swap after: $summary"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/hold_swap_timing.txt
if {$after < 0} {
  error "hold_swap: hold still misses at $fast_corner"
}

# swaps onto a fresh copy of the input, since extraction has dropped the
# router's patches from this session's database
set swap_file $build_dir/hold_swap_swaps.txt
set handle [open $swap_file w]
dict for {buffer master} $swaps {
  puts $handle "$buffer $master"
}
close $handle
set ::env(SWAP_INPUT) $hold_input
set ::env(SWAP_OUTPUT) $hold_output
set ::env(SWAP_FILE) $swap_file
exec openroad -no_init -exit $flow_dir/eco_swap.tcl >@ stdout 2>@ stderr
