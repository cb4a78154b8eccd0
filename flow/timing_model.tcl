source [file join [file dirname [info script]] view_setup.tcl]

set corner $::env(VIEW_CORNER)

# model constraints
# The hand-off SDC with each driving cell replaced by the transition that it
# gave at its port: the arcs then count from the block's pins, and the top
# adds its own drivers. write_timing_model is not used, because it drops the
# derates, keeps only the latest clock to output and gives no arc against a
# clock inside the block.
set handle [open $work_dir/func.$corner.slews]
set slews [read $handle]
close $handle
set lines {}
foreach command [sdc_commands [view_sdc func $corner]] {
  if {![regexp {^set_driving_cell\M} $command]} {
    lappend lines $command
  }
}
set groups {}
dict for {port row} $slews {
  foreach value $row side {-max -max -min -min} edge {-rise -rise -fall -fall} \
    check {max_rise max_fall min_rise min_fall} {
    dict lappend groups [list $check $value] $port
  }
}
lappend lines "" "# transitions at the pins"
dict for {key ports} $groups {
  lassign $key check value
  lassign [split $check _] side edge
  lappend lines "set_input_transition -$edge -$side $value \[get_ports {[join $ports]}\]"
}
set model_sdc $work_dir/func.$corner.model.sdc
write_lines $model_sdc $lines

read_view $corner
read_constraints $model_sdc
set_propagated_clock [all_clocks]

set core_period [sta::time_sta_ui [[sta::find_clock clk_core] period]]
set uncertainty {}
foreach command [sdc_commands $model_sdc] {
  if {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) \[get_clocks (\w+)\]$} $command -> check value clock]} {
    dict set uncertainty $clock $check $value
  }
}
if {![dict exists $uncertainty clk_core setup] || ![dict exists $uncertainty clk_core hold]} {
  error "no setup and hold uncertainty of clk_core in $model_sdc"
}

# edge that launched a path, which must be a core edge
proc launch_time {path} {
  global core_period
  lassign [launch_edge $path] clock edge
  set time [sta::time_sta_ui $edge]
  if {abs($time - round($time / $core_period) * $core_period) > 0.01} {
    error "[get_full_name [$path pin]] is launched at $time ps, off the core edges"
  }
  return $time
}

proc worst_end {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# setup and hold at an input
# Each constraint gives the block's own slack at the top, which launches the
# input on a core edge and times it with clk_core's uncertainty. Setup is
# checked one core cycle later, and two for an input that the block times
# from clk_half, which the top gives a multicycle. So a capture clock's larger
# setup uncertainty and the block's clock reconvergence credit are part of
# the constraint.
proc input_constraints {port} {
  global uncertainty core_period
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set found {}
  foreach edge {rise fall} {
    foreach check {setup hold} side {max min} {
      set slack [get_property $port slack_${side}_$edge]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
      }
      # a port held by case analysis arrives with no clock
      set start [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
      if {$start eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) [v^]} [$start tag] -> clock]} {
        continue
      }
      set delay [expr {[sta::time_sta_ui [$start arrival]] - [launch_time $start]}]
      set cycles [expr {$clock eq "clk_half" ? 2 : 1}]
      if {$clock ni {clk_core clk_half}} {
        error "[get_full_name $port] is launched by $clock"
      }
      set core [dict get $uncertainty clk_core $check]
      if {$check eq "setup"} {
        set value [expr {$cycles * $core_period - $core - $delay - $slack}]
      } else {
        set value [expr {$delay - $core - $slack}]
      }
      dict set found $check $edge [format %.2f $value]
    }
  }
  return $found
}

# clock to output, latest and earliest, from the core edge that launched it
proc output_delays {port} {
  set found {}
  foreach edge {rise fall} {
    foreach side {late early} path_delay {max min} {
      set end [worst_end -${edge}_to $port -path_delay $path_delay]
      if {$end eq ""} {
        continue
      }
      set path [$end path]
      set launch [launch_time [$path start_path]]
      set arrival [expr {[sta::time_sta_ui [$path arrival]] - $launch}]
      set slew [get_property $port slew_[expr {$side eq "late" ? "max" : "min"}]_$edge]
      dict set found $side $edge [list [format %.2f $arrival] [format %.2f $slew]]
    }
  }
  return $found
}

# pin capacitance, wire and pins inside the block without the port loads
foreach command [sdc_commands $model_sdc] {
  if {[regexp {^set_load\M} $command]} {
    regsub {^set_load\s+\S+} $command {set_load 0} command
    eval $command
  }
}
set capacitance {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  set value 0
  if {$net ne ""} {
    set value [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]
  }
  dict set capacitance $name [format %.4f $value]
}
foreach command [sdc_commands $model_sdc] {
  if {[regexp {^set_load\M} $command]} {
    eval $command
  }
}
set die [[ord::get_db_block] getDieArea]
set area [format %.3f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]

# inputs
set inputs {}
set untimed {}
set clock_ports [lmap pin [[sta::find_clock clk_core] sources] {get_full_name $pin}]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set found [input_constraints $port]
  if {[dict size $found] == 0} {
    lappend untimed $name
  } else {
    dict set inputs $name $found
  }
}

# outputs at each load of the table
set loads {1 2 4 8 16 32 64}
set outputs {}
foreach load $loads {
  set_load $load [all_outputs]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set found [output_delays $port]
    if {[dict size $found] == 0} {
      if {$load == [lindex $loads 0]} {
        lappend untimed $name
      }
      continue
    }
    dict for {side edges} $found {
      dict for {edge values} $edges {
        dict lappend outputs $name [list $load $side $edge {*}$values]
      }
    }
  }
}
foreach command [sdc_commands $model_sdc] {
  if {[regexp {^set_load\M} $command]} {
    eval $command
  }
}
puts "model at $corner: [dict size $inputs] inputs and [dict size $outputs] outputs timed, untimed: [join $untimed]"

# liberty
set lib_file [lindex [corner_libs [dict get $corners $corner]] 0]
set handle [open "| gzip -dcf $lib_file"]
set header [read $handle 20000]
catch {close $handle}
foreach key {nom_voltage nom_temperature nom_process} {
  if {![regexp "\\m$key\\s*:\\s*(\[0-9.-\]+)" $header -> value]} {
    error "no $key in [file tail $lib_file]"
  }
  set nominal($key) $value
}

proc table {values} {
  return "(\"[join [lmap value $values {format %.2f $value}] {, }]\")"
}

proc bus_of {name} {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name ""]
}

proc pin_lines {name side} {
  global inputs outputs capacitance loads clock_ports
  set lines {}
  set cap [expr {[dict exists $capacitance $name] ? [dict get $capacitance $name] : 0}]
  if {$name in $clock_ports} {
    return [list "pin ($name) {" "  direction : input;" "  clock : true;" "  capacitance : $cap;" "}"]
  }
  if {[dict exists $inputs $name]} {
    lappend lines "pin ($name) {" "  direction : input;" "  capacitance : $cap;"
    dict for {check edges} [dict get $inputs $name] {
      lappend lines "  timing () {" "    related_pin : \"clk_core\";" "    timing_type : ${check}_rising;"
      foreach edge {rise fall} {
        if {[dict exists $edges $edge]} {
          lappend lines "    ${edge}_constraint (scalar) {" \
            "      values (\"[dict get $edges $edge]\");" "    }"
        }
      }
      lappend lines "  }"
    }
    lappend lines "}"
    return $lines
  }
  if {[dict exists $outputs $name]} {
    lappend lines "pin ($name) {" "  direction : output;" "  capacitance : 0;"
    lappend lines "  timing () {" "    related_pin : \"clk_core\";" "    timing_type : rising_edge;"
    foreach edge {rise fall} {
      set delays {}
      set transitions {}
      foreach entry [dict get $outputs $name] {
        lassign $entry load entry_side entry_edge delay slew
        if {$entry_side eq $side && $entry_edge eq $edge} {
          lappend delays $delay
          lappend transitions $slew
        }
      }
      if {[llength $delays] != [llength $loads]} {
        continue
      }
      lappend lines "    cell_$edge (str_channel_load) {" "      values [table $delays];" "    }"
      lappend lines "    ${edge}_transition (str_channel_load) {" "      values [table $transitions];" "    }"
    }
    lappend lines "  }" "}"
    return $lines
  }
  return [list "pin ($name) {" "  direction : [dict get $::directions $name];" "  capacitance : $cap;" "}"]
}

set directions {}
foreach port [all_inputs] {
  dict set directions [get_full_name $port] input
}
foreach port [all_outputs] {
  dict set directions [get_full_name $port] output
}
set ports [lsort -dictionary [dict keys $directions]]
foreach side {late early} {
  set library ${design_name}_func_${corner}_$side
  set lines [list "library ($library) {" \
    "  delay_model : table_lookup;" \
    "  time_unit : \"1ps\";" \
    "  capacitive_load_unit (1, ff);" \
    "  voltage_unit : \"1V\";" \
    "  current_unit : \"1mA\";" \
    "  pulling_resistance_unit : \"1kohm\";" \
    "  leakage_power_unit : \"1pW\";" \
    "  nom_process : $nominal(nom_process);" \
    "  nom_temperature : $nominal(nom_temperature);" \
    "  nom_voltage : $nominal(nom_voltage);" \
    "  input_threshold_pct_rise : 50;" \
    "  input_threshold_pct_fall : 50;" \
    "  output_threshold_pct_rise : 50;" \
    "  output_threshold_pct_fall : 50;" \
    "  slew_lower_threshold_pct_rise : 10;" \
    "  slew_lower_threshold_pct_fall : 10;" \
    "  slew_upper_threshold_pct_rise : 90;" \
    "  slew_upper_threshold_pct_fall : 90;" \
    "  slew_derate_from_library : 1;" \
    "  lu_table_template (str_channel_load) {" \
    "    variable_1 : total_output_net_capacitance;" \
    "    index_1 [table $loads];" \
    "  }"]

  set buses {}
  foreach name $ports {
    lassign [bus_of $name] base bit
    if {$bit ne ""} {
      dict lappend buses $base $bit
    }
  }
  dict for {base bits} $buses {
    set high [tcl::mathfunc::max {*}$bits]
    set low [tcl::mathfunc::min {*}$bits]
    lappend lines "  type (${base}_bus) {" "    base_type : array;" "    data_type : bit;" \
      "    bit_width : [expr {$high - $low + 1}];" "    bit_from : $high;" "    bit_to : $low;" \
      "    downto : true;" "  }"
  }

  lappend lines "  cell ($design_name) {" "    area : $area;" "    is_macro_cell : true;" "    interface_timing : true;"
  set done {}
  foreach name $ports {
    lassign [bus_of $name] base bit
    if {$bit eq ""} {
      foreach line [pin_lines $name $side] {
        lappend lines "    $line"
      }
      continue
    }
    if {$base in $done} {
      continue
    }
    lappend done $base
    set members [lsort -dictionary [lsearch -all -inline -glob $ports "$base\\\[*"]]
    lappend lines "    bus ($base) {" "      bus_type : ${base}_bus;" "      direction : [dict get $directions [lindex $members 0]];"
    foreach member $members {
      foreach line [pin_lines $member $side] {
        lappend lines "      $line"
      }
    }
    lappend lines "    }"
  }
  lappend lines "  }" "}"
  set model $view_dir/$design_name.func.$corner.$side.lib
  write_lines $model $lines
  puts "model: [file tail $model]"
}

# flat slack of every port under the model constraints, for the check
set flat {}
foreach port [concat [all_inputs] [all_outputs]] {
  set row {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend row [get_property $port $property]
  }
  dict set flat [get_full_name $port] $row
}
write_lines $work_dir/model.$corner.flat [list [list $flat $untimed]]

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
