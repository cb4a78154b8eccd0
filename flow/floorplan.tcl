source [file join [file dirname [info script]] plan.tcl]
source $flow_dir/views.tcl
source $flow_dir/scan_lib.tcl

read_cell_views
read_verilog $build_dir/synth.v
link_design $design_name
read_constraints $sdc_func

source $flow_dir/scan_swap.tcl

# core, fixed at RTL freeze
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "core %.3f x %.3f um, %.0f um2 of cells and %.0f um2 of macros after synthesis" \
  $core_width $core_height $cell_area $macro_area]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $tracks_script

# the block keeps its routing layers, for later stages and checks
set tech [ord::get_db_tech]
lassign [split $signal_layers -] bottom_layer top_layer
$block setMinRoutingLayer [[$tech findLayer $bottom_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $top_layer] getRoutingLevel]

source $flow_dir/pins.tcl
source $flow_dir/macro_place.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# the kit cells written into the RTL stay untouched, and the resizer cannot
# buffer a net that reaches a dont-touch pin, so each of their data inputs on
# every data input gets a buffer of its own, since repair cannot buffer a net
# that ends on a dont-touch pin
set kept_cells {}
foreach inst [$block getInsts] {
  if {[regexp {\.u_(cell|select)$} [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend kept_cells $inst
  }
}
set buffer_master [[ord::get_db] findMaster $buffer_cell]
foreach inst $kept_cells {
  set clock_pins {}
  dict for {pattern pins} $kept_cell_clock_pins {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set clock_pins $pins
    }
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $pin in $clock_pins || $net eq "NULL"} {
      continue
    }
    set name "[$inst getName]_${pin}_isolation"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set private [odb::dbNet_create $block $name]
    $iterm disconnect
    $iterm connect $private
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $private
  }
}

source $flow_dir/spine.tcl
source $flow_dir/pdn.tcl

# global_connect skips dont-touch cells, so this comes after the grid
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}

write_db $build_dir/floorplan.odb
