source [file join [file dirname [info script]] view_setup.tcl]

set corner $::env(VIEW_CORNER)
set late $view_dir/$design_name.func.$corner.late.lib
set early $view_dir/$design_name.func.$corner.early.lib
set report $view_reports/model.$corner.txt

# a damaged copy reports beside it, never over the hand-off report
if {[info exists ::env(VIEW_MODEL_LATE)]} {
  set late $::env(VIEW_MODEL_LATE)
  set report [file rootname $late].txt
}
set handle [open $work_dir/model.$corner.flat]
lassign [read $handle] flat untimed
close $handle

# a model may be as much as this off the block's own slack either way
set bound 0.5

# the two views as the top's only cell
read_liberty -max $late
read_liberty -min $early
read_verilog $work_dir/model_top.v
link_design ${design_name}_top

# constraints of the top
# The clock, its uncertainty, the port delays and the loads of the hand-off
# SDC. The PHY delays count from clk_half, which only exists inside the
# block, so the top counts them from clk_core and gives the PHY paths the
# two core cycles of a clk_half period.
set sdc [view_sdc func $corner]
set half_ports {}
foreach command [sdc_commands $sdc] {
  if {[regexp {^(create_clock|set_load)\M} $command]} {
    eval $command
  } elseif {[regexp {^set_clock_uncertainty\M.*\[get_clocks clk_core\]$} $command]} {
    eval $command
  } elseif {[regexp {^set_(input|output)_delay\M} $command]} {
    if {[regexp {\-clock clk_half\M} $command]} {
      regsub { -source_latency_included} $command {} command
      regsub {\-clock clk_half\M} $command {-clock clk_core} command
      if {![regexp {(\[get_ports .+\])\s*$} $command -> target]} {
        error "no ports in '$command'"
      }
      lappend half_ports {*}[eval list $target]
    } elseif {![regexp {\-clock clk_core\M} $command]} {
      error "'$command' counts from a clock that the top does not have"
    }
    eval $command
  }
}
if {[llength $half_ports] > 0} {
  set_multicycle_path -setup 2 -from $half_ports
  set_multicycle_path -hold 1 -from $half_ports
}

# every port's slack through the model against the block's own
proc timed {value} {
  return [expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e6}]
}

set faults {}
set summary {}
set clock_ports [lmap pin [[sta::find_clock clk_core] sources] {get_full_name $pin}]
dict for {name row} $flat {
  set port [get_ports $name]
  if {$name in $clock_ports} {
    continue
  }

  # no path in the block, so none may pass through the model
  if {$name in $untimed} {
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      if {[timed [get_property $port $property]]} {
        lappend faults "$name $property: timed through the model but not in the block"
      }
    }
    continue
  }
  set interface other
  foreach {label patterns direction} $interfaces {
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        set interface $label
      }
    }
    if {$interface ne "other"} {
      break
    }
  }
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} flat_value $row {
    set check [expr {[string match slack_max* $property] ? "setup" : "hold"}]
    set model_value [get_property $port $property]
    if {![timed $flat_value]} {
      if {[timed $model_value]} {
        lappend faults "$name $property: timed through the model ($model_value ps) but not in the block"
      }
      continue
    }
    if {![timed $model_value]} {
      lappend faults "$name $property: no arc in the model, block slack $flat_value ps"
      dict lappend summary [list $interface $check] [list $name missing]
      continue
    }
    set diff [expr {$model_value - $flat_value}]
    dict lappend summary [list $interface $check] [list $name $diff]
    if {$diff > $bound} {
      lappend faults [format "%s %s: the model is %.2f ps optimistic" $name $property $diff]
    } elseif {$diff < -$bound} {
      lappend faults [format "%s %s: the model is %.2f ps pessimistic" $name $property [expr {-$diff}]]
    }
  }
}

set lines [list "[file tail $late] and [file tail $early] against the block's own slack at $corner" \
  "slack through the model less the block's, in ps; a model is allowed $bound ps either way" ""]
lappend lines [format "%-10s %-6s %6s %8s %-20s %8s %-20s %7s" interface check arcs optimist port pessimist port missing]
foreach key [lsort [dict keys $summary]] {
  lassign $key interface check
  set high ""
  set low ""
  set missing 0
  set count 0
  foreach entry [dict get $summary $key] {
    lassign $entry name diff
    if {$diff eq "missing"} {
      incr missing
      continue
    }
    incr count
    if {$high eq "" || $diff > [lindex $high 1]} {
      set high [list $name $diff]
    }
    if {$low eq "" || $diff < [lindex $low 1]} {
      set low [list $name $diff]
    }
  }
  if {$count == 0} {
    set high {- 0}
    set low {- 0}
  }
  lappend lines [format "%-10s %-6s %6d %8.2f %-20s %8.2f %-20s %7d" $interface $check $count \
    [lindex $high 1] [lindex $high 0] [lindex $low 1] [lindex $low 0] $missing]
}
lappend lines "" "untimed in the functional mode: [join $untimed]"
if {[llength $half_ports] > 0} {
  lappend lines "PHY inputs timed over two core cycles from clk_core"
}
write_lines $report $lines
puts [join $lines \n]

if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  error "[llength $faults] arcs of the $corner models missing or off the block's slack by more than $bound ps"
}
puts "models at $corner: every timed port within $bound ps of the block's own slack"
