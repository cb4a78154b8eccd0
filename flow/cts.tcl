source [file join [file dirname [info script]] plan.tcl]
source $flow_dir/views.tcl
source $flow_dir/scan_lib.tcl
source $flow_dir/checks.tcl

proc root_net {clock} {
  global clock_roots
  set block [ord::get_db_block]
  return [[[$block findInst [dict get $clock_roots $clock]] findITerm Y] getNet]
}

# the leaf net of the tree under root whose driver is nearest to box, never
# behind a clock gate
proc nearest_leaf_net {root box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best $root
  set nearest inf
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_flop $inst]} {
        set leaf 1
      } elseif {[regexp {^BUF} $master] && ![$inst isDoNotTouch]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
    set driver [net_driver $net]
    if {$leaf && $driver ne ""} {
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $net
      }
    }
  }
  return $best
}

# min, mean and max late latency in ps of the clock's register sinks at the
# slow corner, dividers left out
proc sink_latency {clock} {
  global divider_registers
  # arrivals are found only on a timing update
  sta::worst_slack_cmd max
  set times {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set inst [$pin instance]
    if {[get_name $inst] in $divider_registers || [string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      lappend times [sta::time_sta_ui [$path arrival]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

read_libraries
read_db $build_dir/placed.odb
read_constraints $sdc_func
setup_timing
set block [ord::get_db_block]

# clock wires
# the platform estimates clock wires at 51 ohm/um; the tree runs on M5 with 19
set_wire_rc -clock -layer M5

# clock gates
# the builder reconnects the clock pins of the clock gates, so the kept clock
# cells lose dont-touch until the tree is built
set kept_clock_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [regexp {^(ICG|AO22|BUF)} [[$inst getMaster] getName]]} {
    lappend kept_clock_cells $inst
    $inst setDoNotTouch 0
  }
}

# macro clock pins
# the builder puts the macros on a tree of their own, clocked well ahead of
# the registers, so their clock pins come off now and go on the register tree
# once it is built
set macro_clock_pins {}
foreach inst [block_macros $block] {
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# dividers
# the divider registers are clocked from the core root ahead of the tree, so
# that the divided trees can start early enough to meet the core sinks
set divider_registers {}
set divider_clock_pins {}
set clock_cells {}
foreach name $divider_buffers {
  set inst [$block findInst $name]
  lappend clock_cells $inst
  while {![is_flop $inst]} {
    set inst [[net_driver [[pass_through_input $inst] getNet]] getInst]
    lappend clock_cells $inst
  }
  lappend divider_registers [$inst getName]
  lappend divider_clock_pins [$inst findITerm CLK]
  [$inst findITerm CLK] disconnect
}

# the divided clocks pass the divider and its inverter, which synthesis left
# at the smallest size; faster ones shorten the divided roots by about 20 ps
foreach inst $clock_cells {
  switch -glob [[$inst getMaster] getName] {
    DFFHQN* { replace_cell [$inst getName] DFFHQNx3_ASAP7_75t_SL }
    INV* { replace_cell [$inst getName] INVx3_ASAP7_75t_SL }
  }
}

# clock muxes and dividers
# placement leaves them apart, and the wires between them cost the divided
# clocks over 100 ps, so they move next to the clock pin
dict for {clock root} $clock_roots {
  lappend clock_cells [$block findInst $root]
}
set pin_box [[$block findBTerm clk_core] getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 1.0]}]
foreach inst $clock_cells {
  $inst setLocation $x $y
}

# the dividers' logic loads stay where placement put them, so each net on a
# divided clock's path gives them a buffer of its own beside its driver
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
set count 0
foreach name $divider_buffers {
  set inst [$block findInst $name]
  while {![is_flop $inst]} {
    set through [pass_through_input $inst]
    set net [get_nets [[$through getNet] getName]]
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "input" &&
          [get_full_name $pin] ne "[$inst getName]/[[$through getMTerm] getName]"} {
        lappend loads $pin
      }
    }
    if {[llength $loads] > 0} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $loads -location $location \
        -buffer_name divider_load_$count -net_name divider_load_$count
      incr count
    }
    set inst [[net_driver [$through getNet]] getInst]
  }
}
detailed_placement

# tree
# without non-default rules, since repair after the tree stops on them (ODB-0445)
set clock_buffer_cell BUFx12_ASAP7_75t_SL
clock_tree_synthesis -root_buf $clock_buffer_cell -buf_list $clock_buffer_cell \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# a macro clock pin loads 25 fF, so each gets a buffer of its own beside the
# nearest leaf buffer, on that buffer's input net
set buffer_master [[ord::get_db] findMaster $clock_buffer_cell]
set count 0
foreach item $macro_clock_pins {
  lassign $item iterm net
  set leaf [[net_driver [nearest_leaf_net $net [$iterm getBBox]]] getInst]
  set parent [[pass_through_input $leaf] getNet]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$count]
  set output [odb::dbNet_create $block macro_clock_$count]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lassign [$leaf getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] beside [$leaf getName]"
  incr count
}
foreach iterm $divider_clock_pins {
  $iterm connect [root_net clk_core]
}

# the builder moves each clock mux to the middle of its sinks, which leaves
# long wires from the clock pin and back to the dividers, so they return
lassign $location x y
dict for {clock root} $clock_roots {
  [$block findInst $root] setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# root drivers
# the clock muxes are weak, so each drives one strong buffer beside it
dict for {clock root} $clock_roots {
  set net [root_net $clock]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input" && [get_name [$pin instance]] ni $divider_registers} {
      lappend loads $pin
    }
  }
  lassign [[$block findInst $root] getLocation] x y
  insert_buffer -buffer_cell $clock_buffer_cell -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${clock}_root_driver -net_name ${clock}_root_tree
}
estimate_parasitics -placement

# latency target
# each tree gets buffers at its root until its sinks' mean latency at SS
# reaches the target, or the latest tree's mean where that is later; the
# core pad follows the divider taps, so that it delays the core sinks only
set latency_target 320
dict for {clock root} $clock_roots {
  set latency_target [expr {max($latency_target, [lindex [sink_latency $clock] 1])}]
}
puts [format "latency target %.1f ps" $latency_target]
set pad_buffer_cell BUFx4_ASAP7_75t_L
dict for {clock root} $clock_roots {
  set net [root_net $clock]
  lassign [[$block findInst $root] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set start [lindex [sink_latency $clock] 1]
  set mean $start
  # a pad adds about 24 ps at SS; a tree within half of that is left alone
  set step 24
  set count 0
  while {$mean < $latency_target - $step / 2 && $count < 12} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] eq "input" && [get_name [$pin instance]] ni $divider_registers} {
        lappend loads $pin
      }
    }
    set name ${clock}_pad_$count
    insert_buffer -buffer_cell $pad_buffer_cell -net [get_nets [$net getName]] \
      -load_pins $loads -location $location -buffer_name $name -net_name $name
    set net [$block findNet [get_full_name [get_nets -of_objects [lindex $loads 0]]]]
    estimate_parasitics -placement
    set before $mean
    set mean [lindex [sink_latency $clock] 1]
    set step [expr {$mean - $before}]
    incr count
  }
  puts [format "%s: %d pad buffers, mean sink latency %.1f -> %.1f ps" $clock $count $start $mean]
}

foreach inst $kept_clock_cells {
  $inst setDoNotTouch 1
}
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
write_timing_reports cts_tree
report_clock_latency -scenes $slow_corner > $report_dir/cts_tree_latency.txt

# repair at both corners
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/cts.odb
write_timing_reports cts
report_clock_latency -scenes $slow_corner > $report_dir/cts_latency.txt
report_worst_slack -min
report_tns -min
report_design_area
