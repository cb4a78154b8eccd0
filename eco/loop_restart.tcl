source [file join [file dirname [info script]] .. flow plan.tcl]
source $flow_dir/views.tcl
source $flow_dir/scan_lib.tcl
source $flow_dir/nets.tcl
source [file join [file dirname [info script]] eco_lib.tcl]

set eco_input $::env(ECO_INPUT)
set eco_output $build_dir/$::env(ECO_OUTPUT)
set plan_file $::env(ECO_PLAN)
set corners [list $slow_corner [dict get $corners $slow_corner]]

read_libraries
read_db $eco_input
set ::clock_tree_built 1
read_constraints $sdc_flow
setup_timing
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# fill goes back in the finish step, where it was
set fill_file $build_dir/eco_fill.txt
set handle [open $fill_file w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    puts $handle "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
}
close $handle
remove_fillers

set cells_before [cell_states $block]
set pins_before [net_states $block]
global_route -start_incremental

# plan
set plan {}
set handle [open $plan_file]
foreach line [split [string trim [read $handle]] "\n"] {
  lappend plan [regexp -all -inline {\S+} $line]
}
close $handle

# new nets by plan reference; a boundary reference is a register, macro or
# port net that is already in the database
set new_nets {}
proc plan_net {reference} {
  global block new_nets
  switch -regexp -matchvar parts -- $reference {
    {^net:(\d+)$} {
      set id [lindex $parts 1]
      if {![dict exists $new_nets $id]} {
        dict set new_nets $id [odb::dbNet_create $block eco_net_$id]
      }
      return [dict get $new_nets $id]
    }
    {^reg:(.+):(\w+(\[\d+\])?)$} {
      set inst [$block findInst [lindex $parts 1]]
      if {$inst eq "NULL"} {
        error "plan names a missing register [lindex $parts 1]"
      }
      set iterm [$inst findITerm [lindex $parts 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_[lindex $parts 2]"]
        $iterm connect $net
      }
      return $net
    }
    {^port:(.+)$} {
      return [port_net $block [lindex $parts 1]]
    }
  }
  error "unknown plan reference $reference"
}

# old endpoint drivers, the start of the sweep
set old_drivers {}
foreach entry $plan {
  if {[lindex $entry 0] eq "endpoint"} {
    lassign $entry - name pin
    set net [[[$block findInst $name] findITerm $pin] getNet]
    set driver [net_driver $net]
    if {$driver ne ""} {
      lappend old_drivers [$driver getInst]
    }
  }
}

# gates and registers
set added {}
foreach entry $plan {
  set kind [lindex $entry 0]
  if {$kind ni {gate register}} {
    continue
  }
  lassign $entry - name master_name
  set connections [lrange $entry 3 end]
  if {$kind eq "register"} {
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> base flavour]} {
      error "register $name has no scan twin: $master_name"
    }
    set master_name [dict get $scan_swap $base]_ASAP7_75t_$flavour
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  # a new register shares the clock leaf and scan enable branch of a kept one
  foreach connection $connections {
    regexp {^([^=]+)=(.+)$} $connection -> pin reference
    if {$pin eq "clock_of"} {
      set peer [$block findInst $reference]
      [$inst findITerm CLK] connect [[$peer findITerm CLK] getNet]
      [$inst findITerm SE] connect [[$peer findITerm SE] getNet]
      continue
    }
    [$inst findITerm $pin] connect [plan_net $reference]
  }
  lappend added $inst
}

# endpoints move onto the new cones
foreach entry $plan {
  if {[lindex $entry 0] eq "endpoint"} {
    lassign $entry - name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [plan_net $reference]
  }
}

# sweep the gates left without loads, from the old endpoint drivers upwards
set removed {}
set destroyed {}
set candidates $old_drivers
while {[llength $candidates] > 0} {
  set next {}
  foreach inst [lsort -unique $candidates] {
    if {[dict exists $destroyed $inst] || [is_flop $inst] || [$inst isBlock]} {
      continue
    }
    set loaded 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set loaded 1
        }
      } else {
        lappend inputs $net
      }
    }
    if {$loaded} {
      continue
    }
    if {[$inst isDoNotTouch]} {
      puts "eco: dead dont_touch cell [$inst getName] [[$inst getMaster] getName]"
      $inst setDoNotTouch 0
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} {
        odb::dbNet_destroy $net
      }
    }
    lappend removed [$inst getName]
    dict set destroyed $inst 1
    odb::dbInst_destroy $inst
    foreach net $inputs {
      set driver [net_driver $net]
      if {$driver ne ""} {
        lappend next [$driver getInst]
      }
    }
  }
  set candidates $next
}
puts "eco: [llength $added] cells added, [llength $removed] swept: [join $removed { }]"

# scan: the new registers join the nearest clk_core chain
# first placement
place_near $block $added

set chains [read_chains $::env(ECO_CHAINS_INPUT)]
foreach inst $added {
  if {![is_flop $inst]} {
    continue
  }
  set chains [join_chain $block $chains $inst clk_core]
}
write_chains $chains $build_dir/scan_chains.txt

# legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set touched [touched_nets $block $cells_before $pins_before]
set changed [changed_cells $block $cells_before $pins_before]
puts "eco: [dict size $touched] nets touched: [join [dict keys $touched] { }]"
set routed [route_touched $block $touched $changed eco_logic]
puts "eco: [dict size $routed] nets routed again: [join [dict keys $routed] { }]"

rename_instance_named_nets $block
write_db $eco_output
set handle [open $build_dir/eco_logic_cells.txt w]
foreach inst $added {
  puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $handle "removed $name"
}
close $handle

extract_and_report $build_dir/eco_logic eco_logic $slow_corner
