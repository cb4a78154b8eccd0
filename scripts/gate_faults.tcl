set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/plan.tcl
source $flow_dir/views.tcl
source $flow_dir/checks.tcl

# each damage must show in the gate of global placement
read_libraries
read_db $build_dir/global_place.odb
set block [ord::get_db_block]
set missed {}

# a constraint that matches nothing
set sdc $build_dir/fault/unmatched.sdc
file mkdir [file dirname $sdc]
set source [open $sdc_func]
set handle [open $sdc w]
puts $handle [read $source]
puts $handle "set_false_path -to \[get_pins u_no_such_unit.state_reg/D\]"
close $handle
close $source
if {![catch {read_constraints $sdc} message]} {
  lappend missed "unmatched SDC name"
}
puts "unmatched SDC name: $message"
read_constraints $sdc_func

# a register cut from its clock
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}
set faults [timing_setup_faults]
if {[llength $faults] == 0} {
  lappend missed "unclocked register"
}
puts "unclocked register: [join $faults {; }]"

# a macro moved onto its neighbour
set macros [block_macros $block]
set moved [lindex $macros 1]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $macros 0] getLocation]
$moved setPlacementStatus FIRM
set faults [macro_faults $block]
if {[llength $faults] == 0} {
  lappend missed "overlapping macros"
}
puts "overlapping macros: [join [lrange $faults 0 2] {; }]"

# a cell off its supply
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
set faults [supply_faults $block]
if {[llength $faults] == 0} {
  lappend missed "unconnected supply pin"
}
puts "unconnected supply pin: [join $faults {; }]"

if {[llength $missed] > 0} {
  puts "the gate missed: [join $missed {, }]"
  exit 1
}
puts "the gate caught all four faults"
