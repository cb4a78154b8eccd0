namespace eval phy_port_transition {
  variable setup_edge_ps 60
  variable hold_edge_ps 25
  variable tolerance_ps 0.05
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
  variable setup_edge_ps
  variable hold_edge_ps
  variable tolerance_ps
  variable port_pattern

  set ports [get_ports $port_pattern]
  if {![llength $ports]} {
    error "phy_port_transition: no port matches $port_pattern"
  }

  # faults to show the check failing
  set driver [setting PHY_DRIVER ""]
  if {$driver ne ""} {
    set_driving_cell -lib_cell $driver -pin Y $ports
    puts "driver put back: $driver"
  }
  set transition [setting PHY_TRANSITION ""]
  if {$transition ne ""} {
    set_input_transition {*}$transition $ports
    puts "transition replaced: $transition"
  }

  # The timer takes the stated transition at a port only while no driving
  # cell or drive resistance is set on it. Either gives the port a slew of its
  # own, so an exact match also shows that no driver delay enters the arrival.
  set scene [slow_scene]
  set expected [dict create max $setup_edge_ps min $hold_edge_ps]
  set failed {}
  set unloaded {}
  set range {}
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
    if {!$loads} {
      lappend unloaded $name
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} {
      foreach edge {rise fall} {
        set value [$vertex slew_scenes_string $edge [list $scene] $side 0 6]
        set value [expr {[sta::time_ui_sta $value] * 1e12}]
        if {[dict exists $range $side]} {
          lassign [dict get $range $side] low high
          dict set range $side [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
        } else {
          dict set range $side [list $value $value]
        }
        if {abs($value - [dict get $expected $side]) > $tolerance_ps} {
          lappend failed [format "%s %s %s %.1f ps" $name $edge $side $value]
        }
      }
    }
  }

  # A port that drives nothing has no load of its own to judge.
  if {[llength $unloaded]} {
    puts "[llength $unloaded] ports drive no pin: [join [lrange $unloaded 0 7] " "][expr {[llength $unloaded] > 8 ? " ..." : ""}]"
  }
  set loaded [expr {[llength $ports] - [llength $unloaded]}]
  if {$loaded} {
    puts [format "phy ports at scene %s: %d loaded, max %.1f to %.1f ps (stated %d), min %.1f to %.1f ps (stated %d)" \
      $scene $loaded {*}[dict get $range max] $setup_edge_ps {*}[dict get $range min] $hold_edge_ps]
  }
  foreach line [lrange $failed 0 9] {
    puts "  off: $line"
  }
  if {[llength $failed] > 10} {
    puts "  and [expr {[llength $failed] - 10}] more"
  }
  if {[llength $failed] || [llength $unloaded]} {
    error "phy_port_transition: [llength $failed] port edges off the stated $setup_edge_ps and $hold_edge_ps ps, [llength $unloaded] ports unloaded"
  }
  puts "phy_port_transition: all [llength $ports] ports at the stated $setup_edge_ps ps (max) and $hold_edge_ps ps (min)"
}

if {[[ord::get_db] getChip] eq "NULL"} {
  phy_port_transition::load_design
}
phy_port_transition::check
