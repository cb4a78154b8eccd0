source [file join [file dirname [info script]] view_setup.tcl]

set corner $::env(VIEW_CORNER)
set model $view_dir/$design_name.func.$corner.lib
set handle [open $work_dir/model.$corner.flat]
lassign [read $handle] period derated plain
close $handle

# the model as the top's only cell
read_liberty $model
read_verilog $work_dir/model_top.v
link_design ${design_name}_top
create_clock -name clk_core -period $period [get_ports clk_core]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk_core [lsearch -all -inline -not [all_inputs] [get_ports clk_core]]
set_output_delay 0 -clock clk_core [all_outputs]
foreach command [sdc_commands $work_dir/func.$corner.loads.sdc] {
  eval $command
}

# arcs of each pin in the model
set handle [open $model]
set arcs {}
set pin ""
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    dict set arcs $pin {}
  } elseif {$pin ne "" && [regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    dict lappend arcs $pin $type
  }
}
close $handle

set faults {}
set lines [list "model $design_name.func.$corner.lib, flat timing of [file tail $view_db] at $corner" ""]
lappend lines [format "%-9s %-7s %-30s %-9s %8s %8s %8s %6s" interface timed port check \
  flat_der flat model diff]
# a check arc is a scalar and must match; an output arc is the driving cell's
# table at the top's load, which may round a little
set tolerance {setup 0.5 hold 0.5 clk_q_max 1.0}
foreach {name pattern direction} $interfaces {
  if {![dict exists $plain $name]} {
    continue
  }
  set ports [get_ports $pattern]
  set wanted [expr {$direction eq "input" ? "setup_rising" : "rising_edge"}]
  set timed 0
  foreach port $ports {
    set port_name [get_full_name $port]
    if {[dict exists $arcs $port_name] && $wanted in [dict get $arcs $port_name]} {
      incr timed
    }
  }
  lassign [dict get $plain $name] port - max_value max_clock min_value min_clock
  lassign [dict get $derated $name] - - max_derated - min_derated -
  if {$direction eq "input"} {
    lassign [input_requirement $port max] model_max
    lassign [input_requirement $port min] model_min
    set checks [list setup $max_derated $max_value $model_max hold $min_derated $min_value $model_min]
  } else {
    lassign [clock_to_output $port max] model_max
    lassign [clock_to_output $port min] model_min
    set checks [list clk_q_max $max_derated $max_value $model_max clk_q_min $min_derated $min_value $model_min]
  }
  set label [format "%-9s %-7s" $name "$timed/[llength $ports]"]
  foreach {check flat_derated flat_value model_value} $checks {
    if {$model_value eq "-" || $flat_value eq "-"} {
      set diff -
    } else {
      set diff [format %.1f [expr {$model_value - $flat_value}]]
    }
    lappend lines [format "%-17s %-30s %-9s %8s %8s %8s %6s" $label "$port ($max_clock)" $check \
      $flat_derated $flat_value $model_value $diff]
    set label ""
    # the model holds one clock to output, the latest, so the earliest
    # differs by design
    if {$max_clock eq "clk_core" && [dict exists $tolerance $check] \
      && ($diff eq "-" || abs($diff) > [dict get $tolerance $check])} {
      lappend faults "$name $check at $port: model $model_value ps, flat $flat_value ps"
    }
  }
}
write_lines $view_reports/model.$corner.txt $lines
puts [join $lines \n]

if {[llength $faults]} {
  puts [join $faults \n]
  error "[llength $faults] arcs of [file tail $model] missing or off flat timing"
}
puts "[file tail $model]: the clk_core arcs compared agree with flat timing without derates"
