source [file join [file dirname [info script]] view_setup.tcl]

set corner $::env(VIEW_CORNER)

# The model is written from a copy of the hand-off SDC without drivers and
# loads. write_timing_model counts the clock port's driving cell into every
# arc, and its output tables add the top's load to an arrival that already
# holds the port's set_load, which came out 10 to 12 ps late at SS.
set model_sdc $work_dir/func.$corner.model.sdc
set lines {}
set loads {}
foreach command [sdc_commands [view_sdc func $corner]] {
  if {[regexp {^set_load\M} $command]} {
    lappend loads $command
  } elseif {![regexp {^set_driving_cell\M} $command]} {
    lappend lines $command
  }
}
write_lines $model_sdc $lines
write_lines $work_dir/func.$corner.loads.sdc $loads

read_view $corner
read_constraints $model_sdc
set_propagated_clock [all_clocks]

set model $view_dir/$design_name.func.$corner.lib
write_timing_model -library_name ${design_name}_func_$corner -cell_name $design_name $model
puts "model: [file tail $model]"

# flat figures at the port of each interface with the worst setup slack
set compared {phy fft_rx fft_tx eq}
proc flat_figures {} {
  global interfaces compared
  set figures {}
  foreach {name pattern direction} $interfaces {
    if {$name ni $compared} {
      continue
    }
    set end [worst_port_path [get_ports $pattern] $direction max]
    set port [port_of $end $direction]
    if {$direction eq "input"} {
      dict set figures $name [list $port input {*}[input_requirement $port max] {*}[input_requirement $port min]]
    } else {
      dict set figures $name [list $port output {*}[clock_to_output $port max] {*}[clock_to_output $port min]]
    }
  }
  return $figures
}

# flat timing with the block's loads, as the top will see the model
foreach command $loads {
  eval $command
}
set derated [flat_figures]

# the model leaves derates out, so it is compared with flat timing without them
unset_timing_derate
set plain [flat_figures]
set period [sta::time_sta_ui [[sta::find_clock clk_core] period]]
write_lines $work_dir/model.$corner.flat [list [list $period $derated $plain]]

# top for reading the model back
set block [ord::get_db_block]
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    if {[dict exists $buses $base]} {
      lassign [dict get $buses $base] direction low high
      dict set buses $base [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
    } else {
      dict set buses $base [list $direction $bit $bit]
    }
  } else {
    dict set buses $name [list $direction]
  }
}
set ports [lsort [dict keys $buses]]
set lines [list "module ${design_name}_top ([join $ports {, }]);"]
foreach port $ports {
  lassign [dict get $buses $port] direction low high
  if {$low eq ""} {
    lappend lines "  $direction $port;"
  } else {
    lappend lines "  $direction \[$high:$low\] $port;"
  }
}
lappend lines "  $design_name u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);" endmodule
write_lines $work_dir/model_top.v $lines
