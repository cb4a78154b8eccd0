source [file join [file dirname [info script]] plan.tcl]
source $flow_dir/views.tcl

set view_db [file normalize $::env(VIEW_DB)]
set view_dir [file normalize $::env(VIEW_DIR)]
set work_dir $view_dir/work
set view_reports $view_dir/reports
file mkdir $work_dir $view_reports

proc view_sdc {mode corner} {
  global view_dir design_name
  return $view_dir/$design_name.$mode.$corner.sdc
}

# one corner a session: with both loaded, a divided clock takes the other
# corner's latency up to its divider, and sign-off reads one at a time
proc read_view {corner} {
  global corners view_db
  set corners [list $corner [dict get $corners $corner]]
  read_libraries
  read_db $view_db
  set ::clock_tree_built 1
  setup_timing
  set parasitics $::env(VIEW_PARASITICS)
  set trial $::env(VIEW_TRIAL)
  if {$parasitics eq "estimate"} {
    if {!$trial} {
      error "placement estimates serve only for a trial on an earlier database"
    }
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics: placement estimates"
    return
  }

  # a net that bears an instance's name reads back without parasitics until
  # the finish stage renames it, so only a trial may leave nets unannotated
  tee -quiet -variable messages [list read_spef $parasitics]
  set warnings [regexp -all -line {^\[WARNING STA-\d+\]} $messages]
  if {$warnings > 0} {
    puts [join [lrange [split $messages \n] 0 9] \n]
    if {!$trial} {
      error "$warnings warnings reading [file tail $parasitics]"
    }
    puts "parasitics: $warnings warnings reading [file tail $parasitics], tolerated in a trial"
  }
}

# the commands of an SDC file as written, comments and blank lines apart
proc sdc_commands {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set commands {}
  set pending ""
  foreach line $lines {
    if {$pending eq ""} {
      set pending $line
    } else {
      append pending \n $line
    }
    if {[info complete $pending] && ![regexp {\\$} $pending]} {
      lappend commands $pending
      set pending ""
    }
  }
  if {$pending ne ""} {
    error "$file ends inside a command"
  }

  # a file that reads a neighbour in its own folder, as a speed grade's
  # shift constraints read the release's, gives that file's commands
  set expanded {}
  foreach command $commands {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] ([\w.]+)\]\s*$} $command -> name]} {
      lappend expanded {*}[sdc_commands [file join [file dirname $file] $name]]
    } else {
      lappend expanded $command
    }
  }
  return $expanded
}

# early and late arrival in ps of a clock edge at a register clock pin, from
# the edge time, as a port delay with that pin as reference takes them
proc reference_arrival {pin clock edge} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set times {}
  foreach side {min max} {
    set found {}
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock } [$path tag] -> name from] && $name eq $clock} {
        lappend found [list $from [$path arrival]]
      }
    }
    $paths finish
    if {[llength $found] != 1} {
      error "[get_full_name $pin] has [llength $found] $side arrivals of $clock $edge, not one"
    }
    lassign [lindex $found 0] from arrival
    if {$from ne $mark} {
      error "[get_full_name $pin] sees $clock inverted"
    }
    lappend times [sta::time_sta_ui [expr {$arrival - [[sta::find_clock $clock] time $edge]}]]
  }
  return $times
}

proc write_lines {file lines} {
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
}

# worst slack and endpoint count of each path group
proc group_slacks {path_delay} {
  set slacks {}
  foreach group [lsort [sta::path_group_names]] {
    set ends [find_timing_paths -path_delay $path_delay -path_group [list $group] -group_path_count 1000000 \
      -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      continue
    }
    set worst [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
    dict set slacks $group [list [sta::time_sta_ui $worst] [llength $ends]]
  }
  return $slacks
}

# worst slack through each interface, with its port
set interfaces {
  phy {phy_data[*] phy_valid} input
  fft_rx {fft_rx_*} input
  rst_n {rst_n} input
  por_n {por_n} input
  scan_in {scan_in[*]} input
  scan_en {scan_en} input
  fft_tx {fft_tx_*} output
  eq {eq_*} output
  phy_phase {phy_phase} output
  scan_out {scan_out[*]} output
}

proc worst_port_path {ports direction path_delay} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc port_of {end direction} {
  if {$direction eq "input"} {
    return [get_full_name [[[$end path] start_path] pin]]
  }
  return [get_full_name [$end pin]]
}

proc interface_slacks {} {
  global interfaces
  set found {}
  foreach {name pattern direction} $interfaces {
    set row {}
    foreach path_delay {max min} {
      set end [worst_port_path [get_ports $pattern] $direction $path_delay]
      if {$end eq ""} {
        lappend row - -
      } else {
        lappend row [format %.1f [sta::time_sta_ui [$end slack]]] [port_of $end $direction]
      }
    }
    dict set found $name $row
  }
  return $found
}

# launching clock and its edge time, from the path's tag
proc launch_edge {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
    error "no clock in the tag of [get_full_name [$path pin]]"
  }
  return [list $clock [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]]
}

# setup or hold requirement at an input and clock to output at an output,
# as a model's arcs give them, with the clock they are timed against
proc input_requirement {port path_delay} {
  set end [worst_port_path [get_ports $port] input $path_delay]
  if {$end eq ""} {
    return {- -}
  }
  set start [[$end path] start_path]
  set data [expr {[$end data_arrival_time] - [$start arrival]}]
  if {$path_delay eq "max"} {
    set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
  } else {
    set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
  }
  return [list [format %.1f [sta::time_sta_ui $value]] [get_name [$end target_clk]]]
}

proc clock_to_output {port path_delay} {
  set end [worst_port_path [get_ports $port] output $path_delay]
  if {$end eq ""} {
    return {- -}
  }
  lassign [launch_edge [[$end path] start_path]] clock edge
  return [list [format %.1f [sta::time_sta_ui [expr {[$end data_arrival_time] - $edge}]]] $clock]
}
