namespace eval phy_port_transition {
  variable bound_ps 60
  variable port_pattern {phy_data[*] phy_valid}
}

proc phy_port_transition::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# design and constraints
proc phy_port_transition::load_design {} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set lib_dir $platform_dir/lib/NLDM
  set macros {fakeregfile_128x64 fakeregfile_64x64}
  set database [setting PHY_DB ""]
  set netlist [setting PHY_NETLIST ""]
  set sdc [setting PHY_SDC ""]
  if {$sdc eq "" || ($database eq "" && $netlist eq "")} {
    error "phy_port_transition: give PHY_SDC and PHY_DB or PHY_NETLIST, or source this in a session that holds the design"
  }

  suppress_message STA 1212
  if {$database ne ""} {
    read_db $database
  } else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag {L R SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $macros {
      read_lef $platform_dir/lef/$macro.lef
    }
  }

  foreach flavour {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }

  if {$database eq ""} {
    read_verilog $netlist
    link_design str_channel
  }
  read_sdc $sdc
}

# slow scene
# A session with several scenes names the slow one in PHY_SCENE, or calls it
# ss, SS or slow.
proc phy_port_transition::slow_scene {} {
  set scenes [sta::scenes]
  set named [setting PHY_SCENE ""]
  if {$named ne ""} {
    if {$named ni $scenes} {
      error "phy_port_transition: no scene $named among $scenes"
    }
    return $named
  }
  if {[llength $scenes] == 1} {
    return [lindex $scenes 0]
  }
  foreach scene $scenes {
    if {[string tolower $scene] in {ss slow}} {
      return $scene
    }
  }
  error "phy_port_transition: name the slow scene among $scenes in PHY_SCENE"
}

proc phy_port_transition::check {} {
  variable bound_ps
  variable port_pattern

  set ports [get_ports $port_pattern]
  if {![llength $ports]} {
    error "phy_port_transition: no port matches $port_pattern"
  }

  # The variable replaces the PHY's driver, to show the check failing.
  set driver [setting PHY_DRIVER ""]
  if {$driver ne ""} {
    set_driving_cell -lib_cell $driver -pin Y $ports
    puts "driver replaced by $driver"
  }

  set scene [slow_scene]
  set least ""
  set failed {}
  set unloaded {}
  foreach port $ports {
    set pin [sta::get_port_pin $port]
    set name [get_full_name $port]
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        incr loads
      }
    }
    $connected finish
    set vertex [lindex [$pin vertices] 0]
    set transition ""
    foreach edge {rise fall} {
      foreach side {min max} {
        set value [$vertex slew_scenes_string $edge [list $scene] $side 0 6]
        set value [expr {[sta::time_ui_sta $value] * 1e12}]
        if {$transition eq "" || $value < $transition} {
          set transition $value
          set worst_edge $edge
        }
      }
    }
    if {!$loads} {
      lappend unloaded $name
      continue
    }
    if {$least eq "" || $transition < [lindex $least 1]} {
      set least [list $name $transition $worst_edge]
    }
    if {$transition < $bound_ps} {
      lappend failed [format "%s %.1f ps (%s)" $name $transition $worst_edge]
    }
  }

  # A port that drives nothing has no load of its own to judge.
  if {[llength $unloaded]} {
    puts "[llength $unloaded] ports drive no pin: [join [lrange $unloaded 0 7] " "][expr {[llength $unloaded] > 8 ? " ..." : ""}]"
  }
  if {$least ne ""} {
    lassign $least name transition edge
    puts [format "phy ports at scene %s: %d loaded, least transition %.1f ps (%s) at %s, bound %d ps" \
      $scene [expr {[llength $ports] - [llength $unloaded]}] $transition $edge $name $bound_ps]
  }
  foreach line [lrange $failed 0 9] {
    puts "  below: $line"
  }
  if {[llength $failed] > 10} {
    puts "  and [expr {[llength $failed] - 10}] more"
  }
  set bad [expr {[llength $failed] + [llength $unloaded]}]
  if {$bad} {
    error "phy_port_transition: [llength $failed] of [llength $ports] ports below $bound_ps ps, [llength $unloaded] unloaded"
  }
  puts "phy_port_transition: all [llength $ports] ports at $bound_ps ps or more"
}

if {[[ord::get_db] getChip] eq "NULL"} {
  phy_port_transition::load_design
}
phy_port_transition::check
