source [file join [file dirname [info script]] view_setup.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set source_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]

read_view $corner
read_constraints $source_sdc
set_propagated_clock [all_clocks]

# a port delay against at_mean_arrival becomes a plain number against the
# clock edge. OpenSTA adds the reference pin's late clock arrival to a -max
# delay and its early one to a -min delay, for an input as the launch and for
# an output as the outside capture edge, so the number is the budget plus
# that arrival for an input and the budget less it for an output.
set references {}
set arrivals {}
set lines {}
foreach command [sdc_commands $source_sdc] {
  if {[regexp {^source\s+(\S+)\s*$} $command -> file]} {
    if {[file tail $file] ne "sdc.tcl"} {
      error "$source_sdc sources $file, which the hand-off cannot hold"
    }
    continue
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> name clock]} {
    dict set references $name $clock
    continue
  }
  if {[regexp {\{\*\}\$(\w+)} $command -> name]} {
    if {![dict exists $references $name]} {
      error "\$$name in '$command' is not an at_mean_arrival reference"
    }
    set clock [dict get $references $name]
    switch -regexp -- $command {
      {^set_input_delay\M} { set sign 1 }
      {^set_output_delay\M} { set sign -1 }
      default { error "'$command' uses a reference pin outside a port delay" }
    }
    set edge [expr {[regexp {\s-clock_fall\M} $command] ? "fall" : "rise"}]
    if {![dict exists $arrivals $clock $edge]} {
      set pin [lindex [at_mean_arrival $clock] 3]
      dict set arrivals $clock $edge [list [get_full_name $pin] {*}[reference_arrival $pin $clock $edge]]
    }
    lassign [dict get $arrivals $clock $edge] - early late

    # the tool would add a divided clock's latency up to its divider to a
    # plain delay, and the reference arrival already holds it
    set reference "-clock $clock"
    if {[[sta::find_clock $clock] is_generated]} {
      append reference " -source_latency_included"
    }
    regsub {\{\*\}\$\w+} $command $reference command
    set budgets [regexp -all -indices -inline {\-(max|min) (-?[0-9.]+)} $command]
    if {[llength $budgets] == 0} {
      error "'$command' has no -max or -min budget"
    }
    foreach {number side whole} [lreverse $budgets] {
      set value [string range $command {*}$number]
      set arrival [expr {[string range $command {*}$side] eq "max" ? $late : $early}]
      set total [format %.2f [expr {$value + $sign * $arrival}]]
      set command [string replace $command {*}$number $total]
    }
  } elseif {[regexp {\$|at_mean_arrival|mean_clock_arrival|^\s*source\s} $command]} {
    error "'$command' cannot stand in a hand-off SDC"
  }
  lappend lines $command
}

set notes {}
dict for {clock edges} $arrivals {
  dict for {edge entry} $edges {
    lappend notes [format "%s %s at %s, early %.2f and late %.2f" $clock $edge {*}$entry]
  }
}
set header [list \
  "# $design_name, $mode mode at $corner, times in ps and loads in fF" \
  "# port delays count from the clock arrival at a reference register, late for -max and early for -min" \
  "# input delays add it to the budget and output delays subtract it" \
  {*}[lmap note $notes {string cat "# " $note}]]
set target [view_sdc $mode $corner]
write_lines $target [concat $header $lines]
write_lines $work_dir/$mode.$corner.arrivals [list $arrivals]

# transition at each input pin, given or from its driving cell, for the models
set slews {}
foreach port [all_inputs] {
  set row {}
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend row [format %.2f [get_property $port $property]]
  }
  dict set slews [get_full_name $port] $row
}
write_lines $work_dir/$mode.$corner.slews [list $slews]
puts "$mode $corner: [file tail $target], clock arrival [join $notes {; }] ps"

# timing of the source constraints
set prefix $view_reports/$mode.$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $prefix.setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $prefix.hold.txt

set setup [group_slacks max]
set hold [group_slacks min]
set ports [interface_slacks]
tee -quiet -variable unconstrained {check_setup -unconstrained_endpoints}
write_lines $work_dir/$mode.$corner.slacks [list [list $setup $hold $ports [string trim $unconstrained]]]
set summary [list [format "%-10s %10s %9s %10s %9s" group setup_ps endpoints hold_ps endpoints]]
foreach group [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
  set row [list $group]
  foreach table [list $setup $hold] {
    if {[dict exists $table $group]} {
      lassign [dict get $table $group] slack count
      lappend row [format %.1f $slack] $count
    } else {
      lappend row - 0
    }
  }
  lappend summary [format "%-10s %10s %9s %10s %9s" {*}$row]
}
lappend summary "" [format "%-10s %10s %-18s %10s %-18s" interface setup_ps port hold_ps port]
dict for {name row} $ports {
  if {[lindex $row 0] ne "-"} {
    lappend summary [format "%-10s %10s %-18s %10s %-18s" $name {*}$row]
  }
}
write_lines $prefix.summary.txt $summary
puts [join $summary \n]
