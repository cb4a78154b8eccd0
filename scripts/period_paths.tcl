# Setup paths of a routed layout at SS under another set of constraints, for
# planning a speed grade: each clock's worst slack, its failing endpoints and
# their total, the endpoints' units, and the worst paths with the threshold
# flavour of each cell on them.
# PATHS_DB names the database, PATHS_SPEF its SS extraction and PATHS_SDC the
# constraints; PATHS_COUNT paths are listed (20 by default).
source [file join [file dirname [info script]] .. flow plan.tcl]
source $flow_dir/views.tcl

foreach name {PATHS_DB PATHS_SPEF PATHS_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "period_paths: $name is not set or names no file"
  }
}
set count 20
if {[info exists ::env(PATHS_COUNT)] && $::env(PATHS_COUNT) ne ""} {
  set count $::env(PATHS_COUNT)
}
set corners [list $slow_corner [dict get $corners $slow_corner]]
read_libraries
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_constraints $::env(PATHS_SDC)
setup_timing
set_propagated_clock [all_clocks]
read_parasitics $::env(PATHS_SPEF)

proc flavour {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> tag]} {
    return [dict get {L LVT R RVT SL SLVT} $tag]
  }
  return macro
}

# a unit is the first part of an instance name, with lanes counted as one
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set unit [lindex [split [get_full_name $pin] ./] 0]
  regsub {\[\d+\]$} $unit {} unit
  return $unit
}

puts "period_paths: [file tail $::env(PATHS_DB)] under [file tail $::env(PATHS_SDC)]"
puts "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"

# failing endpoints by unit and capturing clock
set failing {}
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
foreach path $ends {
  set end [get_property $path endpoint]
  set clock [get_property [get_property $path endpoint_clock] full_name]
  set key "$clock [unit_of $end]"
  set slack [get_property $path slack]
  if {![dict exists $failing $key]} {
    dict set failing $key [list 0 0.0 0.0]
  }
  lassign [dict get $failing $key] n total worst
  dict set failing $key [list [incr n] [expr {$total + $slack}] [expr {min($worst, $slack)}]]
}
puts "failing endpoints [llength $ends]"
foreach key [lsort [dict keys $failing]] {
  lassign [dict get $failing $key] n total worst
  puts [format "  %-28s %5d endpoints, worst %7.1f ps, total %9.1f ps" $key $n $worst $total]
}

# the worst paths, each with its cell delay by flavour
set index 0
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  incr index
  set flavours {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      dict incr flavours [flavour $pin]
    }
  }
  puts [format "path %d: slack %.1f ps, %s -> %s (%s), cells %s" $index \
    [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property [get_property $path endpoint_clock] full_name] $flavours]
}
