source [file join [file dirname [info script]] .. flow plan.tcl]
source $flow_dir/views.tcl
source $flow_dir/scan_lib.tcl

set clock_db $build_dir/cts.odb
if {[info exists ::env(CLOCK_DB)] && $::env(CLOCK_DB) ne ""} {
  set clock_db [file normalize $::env(CLOCK_DB)]
}
set insertion_limits {clk_core 350 clk_half 420 clk_qtr 420}
set skew_limit 80
set divided_clocks {clk_half clk_qtr}

# with several corners loaded, a divided clock takes the slow latency up to
# its divider at the fast corner too, so only one corner is read
set clock_corner $slow_corner
if {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne ""} {
  set clock_corner $::env(CLOCK_CORNER)
}
set corners [list $clock_corner [dict get $corners $clock_corner]]
read_libraries
read_db $clock_db
set ::clock_tree_built 1
read_constraints $sdc_func
setup_timing
set block [ord::get_db_block]

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 $clock_corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $clock_db].clock_report.spef
  if {$clock_corner ne $slow_corner} {
    set spef [file rootname $clock_db].clock_report.$clock_corner.spef
  }
  write_spef $spef
  read_parasitics $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# dividers
# they hang on the core root ahead of the tree on purpose and are no sinks
set dividers {}
foreach name $divider_buffers {
  set inst [$block findInst $name]
  while {![is_flop $inst]} {
    set inst [[net_driver [[pass_through_input $inst] getNet]] getInst]
  }
  lappend dividers [$inst getName]
}

# late latency of each sink
sta::worst_slack_cmd max
set latency {}
set domain {}
dict for {clock root} $clock_roots {
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {$name in $dividers || [string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    dict set latency $name [sta::time_sta_ui [$path arrival]]
    dict set domain $name $clock
  }
}

set failures {}
puts [format "%-9s %6s %8s %8s %8s %8s" clock sinks min_ps mean_ps max_ps skew_ps]
dict for {clock root} $clock_roots {
  set times {}
  dict for {name clocked} $domain {
    if {$clocked eq $clock} {
      lappend times [dict get $latency $name]
    }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  puts [format "%-9s %6d %8.1f %8.1f %8.1f %8.1f" $clock [llength $times] $low $mean $high $skew]
  if {$high > [dict get $insertion_limits $clock]} {
    lappend failures [format "%s insertion delay %.1f ps over %d ps" $clock $high [dict get $insertion_limits $clock]]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps over %d ps" $clock $skew $skew_limit]
  }
}

# crossings
# each register that captures from the other domain against every register
# of that domain in its fan-in
foreach divided $divided_clocks {
  foreach {from to} [list clk_core $divided $divided clk_core] {
    set worst 0.0
    set worst_pair ""
    set pairs 0
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set capture [get_full_name [[$end pin] instance]]
      if {![dict exists $domain $capture] || [dict get $domain $capture] ne $to} {
        continue
      }
      foreach start [get_fanin -to [$end pin] -startpoints_only -flat] {
        set launch [get_full_name [$start instance]]
        if {![dict exists $domain $launch] || [dict get $domain $launch] ne $from} {
          continue
        }
        incr pairs
        set skew [expr {abs([dict get $latency $capture] - [dict get $latency $launch])}]
        if {$skew > $worst} {
          set worst $skew
          set worst_pair "$launch -> $capture"
        }
      }
    }
    puts [format "%-8s -> %-8s %6d pairs, worst skew %6.1f ps  %s" $from $to $pairs $worst $worst_pair]
    if {$worst > $skew_limit} {
      lappend failures [format "%s to %s skew %.1f ps over %d ps" $from $to $worst $skew_limit]
    }
  }
}

if {[llength $failures] > 0} {
  puts [join $failures "\n"]
  error "[llength $failures] clock limits missed on [file tail $clock_db] at $clock_corner"
}
puts "clock limits met on [file tail $clock_db] at $clock_corner"
