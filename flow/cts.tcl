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

# the register and macro clock pins below a branch head, through the tree's
# buffers
proc branch_sinks {head} {
  set pins {}
  set nets [list [[$head getFirstOutput] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# min, mean and max late latency in ps of the given clock pins at SS
proc pin_latency {pins} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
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

# the kept muxes and buffers are drawn in RVT; in SLVT each passes its edge
# about 7 ps sooner, which the divided clocks take three times
foreach inst $kept_clock_cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(AO22x2|BUFx4)_ASAP7_75t_R$} $master -> cell]} {
    replace_cell [$inst getName] ${cell}_ASAP7_75t_SL
  }
}

# clock gates
# each gate heads its own subtree from beside the clock muxes; left where
# placement put it, the builder makes it a leaf of the register tree, and the
# two trees in series cost about 150 ps of insertion delay
set clock_gates {}
foreach inst $kept_clock_cells {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
    replace_cell [$inst getName] ICGx4_ASAP7_75t_SL
  }
}

# clock muxes, dividers and gates
# placement leaves them apart, and the wires between them cost the divided
# clocks over 100 ps, so they move next to the clock pin
dict for {clock root} $clock_roots {
  lappend clock_cells [$block findInst $root]
}
# each gate's enable isolation buffers go with it, so that the long enable
# wire lies on a net that repair can buffer
foreach inst $clock_gates {
  lappend clock_cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
      set driver [net_driver [$iterm getNet]]
      if {$driver ne "" && [string match *_isolation [[$driver getInst] getName]]} {
        lappend clock_cells [$driver getInst]
      }
    }
  }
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

# register branches
# the registers on each root hang from a buffer of their own beside the mux,
# so that the root net reaches only that buffer and the clock gates, all at
# the clock pin, and every subtree starts from there; the branch buffer is
# not the tree's own cell, which the builder would take for a built tree
set clock_buffer_cell BUFx12_ASAP7_75t_SL
set branch_buffer_cell BUFx16f_ASAP7_75t_SL
set branch_heads {}
dict for {clock root} $clock_roots {
  set net [get_nets [[root_net $clock] getName]]
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      dict lappend branch_heads $clock [sta::sta_to_db_inst [$pin instance]]
    } else {
      lappend loads $pin
    }
  }
  if {[llength $loads] > 0} {
    insert_buffer -buffer_cell $branch_buffer_cell -net $net -load_pins $loads -location $location \
      -buffer_name ${clock}_register_branch -net_name ${clock}_register_branch
    set branch_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    dict lappend branch_heads $clock [[net_driver $branch_net] getInst]
  }
}
detailed_placement

# the builder moves every movable clock gate to the middle of its sinks, so
# the gates are fixed until the tree is built
foreach inst $clock_gates {
  $inst setPlacementStatus FIRM
}

# tree
# only the subtrees below the branch heads are built: the heads sit together
# at the clock pin, where a tree of their own adds two buffers to every
# clock, and the pads below balance the subtrees
# without non-default rules, since repair after the tree stops on them (ODB-0445)
set subtree_nets {}
dict for {clock heads} $branch_heads {
  foreach head $heads {
    lappend subtree_nets [[[$head getFirstOutput] getNet] getName]
  }
}
clock_tree_synthesis -root_buf $clock_buffer_cell -buf_list $clock_buffer_cell \
  -clk_nets $subtree_nets -sink_clustering_enable -repair_clock_nets -apply_ndr none

foreach inst $clock_gates {
  $inst setPlacementStatus PLACED
}

# a clock buffer of its own for one sink, at the level of the leaf buffer
# that would drive it
proc own_clock_buffer {iterm leaf x y name} {
  global block clock_buffer_cell
  set parent [[pass_through_input $leaf] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer_cell] $name]
  set output [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name, level of [$leaf getName]"
}

# a macro clock pin loads 25 fF, so each gets a buffer of its own beside the
# nearest leaf buffer
set count 0
foreach item $macro_clock_pins {
  lassign $item iterm net
  set leaf [[net_driver [nearest_leaf_net $net [$iterm getBBox]]] getInst]
  lassign [$leaf getLocation] x y
  own_clock_buffer $iterm $leaf $x $y macro_clock_buffer_$count
  incr count
}

# a register far from its leaf buffer, such as the phase output register
# beside the south pins, sees a slow clock edge over the long wire; it gets a
# buffer of its own beside it, and the long wire moves to the stronger
# level above
set far_sink_distance [ord::microns_to_dbu 50]
set count 0
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [$inst getName] in $divider_registers} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set leaf [[net_driver $net] getInst]
  if {![regexp {^BUF} [[$leaf getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$leaf getLocation] leaf_x leaf_y
  if {abs($x - $leaf_x) + abs($y - $leaf_y) > $far_sink_distance} {
    own_clock_buffer $iterm $leaf $x $y far_clock_buffer_$count
    incr count
  }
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
# each branch head, a clock gate or a register branch buffer, gets pad
# buffers at its clock input until the mean latency of its sinks at SS
# reaches the target, but no branch's latest sink may pass its clock's
# insertion limit less a margin. The core branches aim at the latest branch
# of all; the divided branches start behind the divider and are padded only
# up to the core's mean, since the core cannot follow them further.
# The core's cap leaves 22 ps below its limit, because repair and
# legalization after the pads have added up to 12 ps to its latest sinks
# (the equalizer output registers at the north edge).
set insertion_caps {clk_core 328 clk_half 410 clk_qtr 410}
set pad_buffer_cell BUFx2_ASAP7_75t_L

proc pad_branch {clock head target} {
  global branch_sinks insertion_caps pad_buffer_cell
  set name [$head getName]
  set pins [dict get $branch_sinks $name]
  lassign [pin_latency $pins] earliest start latest
  set mean $start
  lassign [$head getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set clock_pin [get_pins $name/[[[pass_through_input $head] getMTerm] getName]]
  set cap [dict get $insertion_caps $clock]
  # a pad adds about 25 ps at SS; a branch within half of that is left alone
  set step 25
  set count 0
  while {$mean < $target - $step / 2 && $latest + $step <= $cap && $count < 12} {
    set pad [string map {. _} $name]_pad_$count
    insert_buffer -buffer_cell $pad_buffer_cell -net [get_nets -of_objects $clock_pin] \
      -load_pins $clock_pin -location $location -buffer_name $pad -net_name $pad
    estimate_parasitics -placement
    set before $mean
    lassign [pin_latency $pins] earliest mean latest
    set step [expr {$mean - $before}]
    incr count
  }
  puts [format "%s %s: %d pad buffers, mean %.1f -> %.1f ps, latest %.1f ps" $clock $name $count $start $mean $latest]
}

set branch_sinks {}
set latest_mean 0
dict for {clock heads} $branch_heads {
  foreach head $heads {
    set pins [branch_sinks $head]
    dict set branch_sinks [$head getName] $pins
    lassign [pin_latency $pins] earliest mean latest
    puts [format "%s %s before pads: %d sinks, latency %.1f / %.1f / %.1f ps" $clock [$head getName] \
      [llength $pins] $earliest $mean $latest]
    set latest_mean [expr {max($latest_mean, $mean)}]
  }
}
foreach head [dict get $branch_heads clk_core] {
  pad_branch clk_core $head $latest_mean
}
set core_pins {}
foreach head [dict get $branch_heads clk_core] {
  lappend core_pins {*}[dict get $branch_sinks [$head getName]]
}
set core_mean [lindex [pin_latency $core_pins] 1]
puts [format "core mean latency %.1f ps" $core_mean]
foreach clock {clk_half clk_qtr} {
  foreach head [dict get $branch_heads $clock] {
    pad_branch $clock $head $core_mean
  }
}

# leaf pads
proc net_driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# the builder balances levels, not wires, so some core leaves run up to 70 ps
# early against the divided sinks they trade with; each core leaf buffer whose
# sinks are more than 20 ps ahead of the core's mean gets one pad on its input
# (about 40 ps in front of a leaf buffer)
set core_cap [dict get $insertion_caps clk_core]
foreach pass {1} {
  set leaf_pins {}
  foreach pin $core_pins {
    set driver [[net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
    if {[regexp {^BUF} [[$driver getMaster] getName]]} {
      dict lappend leaf_pins [$driver getName] $pin
    }
  }
  set padded 0
  dict for {name pins} $leaf_pins {
    # a buffer that also drives buffers is no leaf, and a pad on it would
    # delay every leaf below it past the check
    set output_net [[net_driver_output [$block findInst $name]] getNet]
    if {[llength [$output_net getITerms]] != [llength $pins] + 1} {
      continue
    }
    lassign [pin_latency $pins] earliest mean latest
    if {$mean < $core_mean - 20 && $latest + 40 <= $core_cap} {
      set leaf [$block findInst $name]
      lassign [$leaf getLocation] x y
      set input [get_pins $name/[[[pass_through_input $leaf] getMTerm] getName]]
      set pad [string map {. _} $name]_leaf_pad_$pass
      insert_buffer -buffer_cell $pad_buffer_cell -net [get_nets -of_objects $input] -load_pins $input \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $pad -net_name $pad
      incr padded
    }
  }
  estimate_parasitics -placement

  # a pad that took its leaf past the limit comes out again
  set removed 0
  dict for {name pins} $leaf_pins {
    set pad [$block findInst [string map {. _} $name]_leaf_pad_$pass]
    if {$pad eq "NULL" || [lindex [pin_latency $pins] 2] <= $core_cap} {
      continue
    }
    set input_net [[$pad findITerm A] getNet]
    set output_net [[$pad findITerm Y] getNet]
    set leaf_input [pass_through_input [$block findInst $name]]
    $leaf_input disconnect
    $leaf_input connect $input_net
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output_net
    incr removed
  }
  estimate_parasitics -placement
  lassign [pin_latency $core_pins] earliest mean latest
  puts [format "leaf pads, pass %d: %d leaves padded, %d taken out again, core %.1f / %.1f / %.1f ps" \
    $pass $padded $removed $earliest $mean $latest]
}

# crossing pads
# The core registers beside the clock pin, the domain resets among them, see
# the earliest edge of the core tree, while the divided registers that they
# trade with sit near the top of theirs (79.8 ps core to clk_qtr in route-5).
# Each core register more than the margin ahead of the latest divided
# register across a crossing gets one pad on its clock pin, within the core's
# cap, so that a later ECO cannot push the pair past the skew limit.
set crossing_margin 50
sta::worst_slack_cmd max
set register_latency {}
foreach pin [get_pins [all_registers -clock_pins]] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path ne "NULL"} {
    dict set register_latency [get_full_name [$pin instance]] [list $pin [sta::time_sta_ui [$path arrival]]]
  }
}
set core_registers {}
foreach pin $core_pins {
  dict set core_registers [get_full_name [$pin instance]] 1
}
set partner_latest {}
foreach divided {clk_half clk_qtr} {
  foreach {from to} [list clk_core $divided $divided clk_core] {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set capture [get_full_name [[$end pin] instance]]
      foreach start [get_fanin -to [$end pin] -startpoints_only -flat] {
        set launch [get_full_name [$start instance]]
        if {$from eq "clk_core"} {
          lassign [list $launch $capture] core partner
        } else {
          lassign [list $capture $launch] core partner
        }
        if {![dict exists $core_registers $core] || ![dict exists $register_latency $partner]} {
          continue
        }
        set partner_time [lindex [dict get $register_latency $partner] 1]
        if {![dict exists $partner_latest $core] || [dict get $partner_latest $core] < $partner_time} {
          dict set partner_latest $core $partner_time
        }
      }
    }
  }
}
set crossing_pads {}
dict for {core partner_time} $partner_latest {
  lassign [dict get $register_latency $core] pin time
  if {$partner_time - $time > $crossing_margin && $time + 40 <= $core_cap} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    # brackets in an instance name do not survive the SPEF that sign-off reads
    set pad [string map {. _ [ _ ] _} $core]_crossing_pad
    insert_buffer -buffer_cell $pad_buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $pad -net_name $pad
    dict set crossing_pads $core $pad
  }
}
estimate_parasitics -placement

# a pad that took its register past the cap comes out again
set removed 0
dict for {core pad_name} $crossing_pads {
  lassign [dict get $register_latency $core] pin time
  if {[lindex [pin_latency [list $pin]] 2] <= $core_cap} {
    continue
  }
  set pad [$block findInst $pad_name]
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm Y] getNet]
  set clock_pin [sta::sta_to_db_pin $pin]
  $clock_pin disconnect
  $clock_pin connect $input_net
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output_net
  incr removed
}
estimate_parasitics -placement
lassign [pin_latency $core_pins] earliest mean latest
puts [format "crossing pads: %d core registers in crossings, %d padded, %d taken out again, core %.1f / %.1f / %.1f ps" \
  [dict size $partner_latest] [dict size $crossing_pads] $removed $earliest $mean $latest]

foreach inst $kept_clock_cells {
  $inst setDoNotTouch 1
}
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $sdc_flow
estimate_parasitics -placement
write_timing_reports cts_tree
report_clock_latency -scenes $slow_corner > $report_dir/cts_tree_latency.txt

# design and setup repair; hold follows in a session of its own
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/cts_setup.odb
write_timing_reports cts_setup
report_clock_latency -scenes $slow_corner > $report_dir/cts_latency.txt
report_design_area
