source [file join [file dirname [info script]] view_setup.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set handoff [view_sdc $mode $corner]
set faults {}

# standalone: nothing sourced, no variable, no path of this machine
set handle [open $handoff]
set text [read $handle]
close $handle
foreach {pattern what} [list {(^|\n)\s*source\s} "a sourced file" {\$} "a variable" \
  {reference_pin|at_mean_arrival|mean_clock_arrival} "a reference pin" \
  "(^|\[\\s\{\"\])/(opt|tmp|work|home|usr|var)/" "an absolute path" [string map {. \\.} $project_dir] "the project's path"] {
  if {[regexp $pattern $text]} {
    lappend faults "[file tail $handoff] holds $what"
  }
}

read_view $corner
read_constraints $handoff
set_propagated_clock [all_clocks]

# the reference registers' clock arrivals, measured again in this session
set handle [open $work_dir/$mode.$corner.arrivals]
set arrivals [read $handle]
close $handle
dict for {clock edges} $arrivals {
  dict for {edge entry} $edges {
    lassign $entry name early late
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend faults "reference pin $name not found"
      continue
    }
    lassign [reference_arrival $pin $clock $edge] early_again late_again
    if {abs($early_again - $early) > 0.05 || abs($late_again - $late) > 0.05} {
      lappend faults [format "%s %s at %s: %.2f and %.2f ps here, %.2f and %.2f ps when written" \
        $clock $edge $name $early_again $late_again $early $late]
    }
  }
}

# slacks against those of the source constraints
set handle [open $work_dir/$mode.$corner.slacks]
lassign [read $handle] source_setup source_hold source_ports source_unconstrained
close $handle
set setup [group_slacks max]
set hold [group_slacks min]
set ports [interface_slacks]
tee -quiet -variable unconstrained {check_setup -unconstrained_endpoints}
if {[string trim $unconstrained] ne $source_unconstrained} {
  lappend faults "unconstrained endpoints differ: '[string trim $unconstrained]' against '$source_unconstrained'"
}

# the hand-off numbers carry the reference arrivals that the source applies,
# so any slack difference past their rounding is a fault
set bound 0.5
set table [list [format "%-10s %-5s %9s %9s %7s  %s" group check source handoff diff endpoints]]
foreach {check source found} [list setup $source_setup $setup hold $source_hold $hold] {
  if {[lsort [dict keys $source]] ne [lsort [dict keys $found]]} {
    lappend faults "$check groups [dict keys $found], source [dict keys $source]"
    continue
  }
  dict for {group entry} $source {
    lassign $entry source_slack source_count
    lassign [dict get $found $group] slack count
    if {$count != $source_count} {
      lappend faults "$group $check: $count endpoints, source $source_count"
    }
    lappend table [format "%-10s %-5s %9.1f %9.1f %7.1f  %d" $group $check $source_slack $slack \
      [expr {$slack - $source_slack}] $count]
    if {abs($slack - $source_slack) > $bound} {
      lappend faults [format "%s %s slack moves by %.1f ps, over %.1f ps" $group $check \
        [expr {$slack - $source_slack}] $bound]
    }
  }
}
lappend table "" [format "%-10s %-5s %9s %9s %7s  %s" interface check source handoff diff port]
dict for {name row} $source_ports {
  set found_row [dict get $ports $name]
  foreach check {setup hold} index {0 2} {
    set source_slack [lindex $row $index]
    set slack [lindex $found_row $index]
    if {($source_slack eq "-") != ($slack eq "-")} {
      lappend faults "$name $check is timed in only one of the two"
      continue
    }
    if {$slack eq "-"} {
      continue
    }
    lappend table [format "%-10s %-5s %9.1f %9.1f %7.1f  %s" $name $check $source_slack $slack \
      [expr {$slack - $source_slack}] [lindex $found_row [expr {$index + 1}]]]
    if {abs($slack - $source_slack) > $bound} {
      lappend faults [format "%s %s slack moves by %.1f ps, over %.1f ps" $name $check \
        [expr {$slack - $source_slack}] $bound]
    }
  }
}
write_lines $view_reports/$mode.$corner.sdc_check.txt $table
puts [join $table \n]

if {[llength $faults]} {
  puts [join $faults \n]
  error "[llength $faults] faults in [file tail $handoff]"
}
set source_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
puts "[file tail $handoff]: standalone, read without warnings, same groups and endpoints as [file tail $source_sdc]"
