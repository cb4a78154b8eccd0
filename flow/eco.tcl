source [file join [file dirname [info script]] plan.tcl]
source $flow_dir/views.tcl
source $flow_dir/nets.tcl

# one corner a session, since with both loaded a divided clock takes the slow
# latency up to its divider at FF too. The steps run as setup and design
# rules at SS, hold at FF, then hold and design rules at SS, and last a
# threshold swap for setup at SS. The hold passes only add delay. Each
# routing pass moves setup at SS by up to 14 ps (route-6), so the last step
# changes only thresholds, which keeps every pin and wire where it is.
set eco_step $::env(ECO_STEP)
set eco_corner $::env(ECO_CORNER)
set eco_input $build_dir/$::env(ECO_INPUT)
set eco_output $build_dir/$::env(ECO_OUTPUT)
set eco_name eco_${eco_step}_$eco_corner
set corners [list $eco_corner [dict get $corners $eco_corner]]
# a full reroute moves FF hold by up to 8.4 ps (route-6, hold at FF +2.4 ps
# before the SS step's reroute and -6.0 ps after it), so the FF step aims
# above that
set hold_margin [dict get {ff 12 ss 4} $eco_corner]
# the routed nets shift slightly when the ECO's nets are routed, so design
# rule repair keeps a small margin under the limits
set eco_slew_margin 5
set eco_cap_margin 5

proc extract_and_read {name} {
  global eco_corner platform_dir build_dir
  define_process_corner -ext_model_index 0 $eco_corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_parasitics $build_dir/$name.spef
}

proc eco_figures {} {
  return [format "setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc eco_needed {} {
  global eco_step eco_corner
  set rules [expr {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
  switch $eco_step {
    setup {
      return [expr {[sta::worst_slack_cmd max] < 0 || $rules}]
    }
    hold {
      return [expr {[sta::worst_slack_cmd min] < 0 || ($eco_corner eq "ss" && $rules)}]
    }
    threshold {
      return [expr {[sta::worst_slack_cmd max] < 0}]
    }
  }
  error "unknown eco step $eco_step"
}

# a net's pins, to find the nets whose connections the repair changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# threshold flavours share one footprint, so a swap moves no pin
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
  return $name
}

read_libraries
read_db $eco_input
set ::clock_tree_built 1
read_constraints $sdc_flow
setup_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
rename_instance_named_nets $block

# a step with nothing to repair passes on its input with the nets renamed,
# written before extraction drops the router's patches
set renamed $build_dir/${eco_name}_renamed.odb
write_db $renamed

extract_and_read ${eco_name}_before
set before [eco_figures]
puts "$eco_name before: $before"
if {![eco_needed]} {
  file rename -force $renamed $eco_output
  puts "$eco_name: nothing to repair"
  exit
}

# state before the repair
set cells_before {}
set masters_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# repair
global_route -start_incremental
switch $eco_step {
  setup {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    # a pin swap moves the net onto another pin, so only sizes, flavours and
    # buffers are used
    repair_timing -setup -skip_pin_swap
  }
  hold {
    if {$eco_corner eq "ss"} {
      repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    }
    repair_timing -hold -hold_margin $hold_margin
  }
  threshold {
    repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_pin_swap -skip_gate_cloning -skip_buffering \
      -skip_buffer_removal -skip_size_down -skip_last_gasp
  }
}

# legalize the new and resized cells only
# Every other cell is locked around the placer, so that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[dict get $cells_before $name] eq [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again: those whose pins changed, and those on a cell that
# is new, moved or of another footprint
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && \
    [dict get $cells_before $name] eq [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr moved_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "$eco_name: $moved_cells cells new, moved or resized, [dict size $touched] nets to route again"

global_connect

# threshold swaps only: extraction in this session has dropped the router's
# patches from the database, so the swaps go onto a fresh copy of the input
# in a session of its own, and no net is routed again
if {[dict size $touched] == 0} {
  global_route -end_incremental
  set swap_file $build_dir/${eco_name}_swaps.txt
  set handle [open $swap_file w]
  set swaps 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $masters_before [$inst getName]] ne $master} {
      puts $handle "[$inst getName] $master"
      incr swaps
    }
  }
  close $handle
  set ::env(SWAP_INPUT) $renamed
  set ::env(SWAP_OUTPUT) $eco_output
  set ::env(SWAP_FILE) $swap_file
  exec openroad -no_init -exit $flow_dir/eco_swap.tcl >@ stdout 2>@ stderr
  file delete $renamed
  puts "$eco_name after: [eco_figures], before: $before, $swaps threshold swaps, no net routed again"
  exit
}

proc count_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

# every signal net loses its wires and is routed again within the guides.
# Routing only the touched nets fails here: the router, in a session of its
# own, assigns tracks to every net that has a guide, breaks the wires that
# it finds in place and stops on a segmentation fault (route-6, 74 hold
# buffers, 9,722 broken nets).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The incremental pass reroutes only the touched nets and can leave a few
# edges over capacity (38 on M2, at most 2 on one edge, after 1,175 hold
# buffers at FF in release-1.1.2). The detailed router clears them, and its
# violations are counted below.
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report_dir/${eco_name}_congestion.rpt
set drc_report $report_dir/${eco_name}_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} {
  error "unrouted nets after $eco_name"
}
set violations [count_violations $drc_report]
puts "$eco_name: $violations routing violations"
if {$violations > 0} {
  error "$violations routing violations after $eco_name"
}
write_db $eco_output
file delete $renamed

extract_and_read ${eco_name}_after
puts "$eco_name after: [eco_figures], before: $before"
set file $report_dir/${eco_name}_timing.txt
report_worst_slack -max > $file
report_tns -max >> $file
report_worst_slack -min >> $file
report_tns -min >> $file
report_check_types -max_slew -max_capacitance -violators >> $file
if {$eco_corner eq "ss"} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $file
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
report_design_area
