proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

# the one input a clock or a divider output passes through
proc pass_through_input {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [regexp {^ICG} [[$inst getMaster] getName]]} {
    return $clock_pin
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# the clock whose mux drives a flop, through gates and buffers
proc flop_domain {inst} {
  global clock_roots
  set roots {}
  dict for {domain root} $clock_roots {
    dict set roots $root $domain
  }
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set driver_inst [$driver getInst]
    if {[dict exists $roots [$driver_inst getName]]} {
      return [dict get $roots [$driver_inst getName]]
    }
    set iterm [pass_through_input $driver_inst]
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# the registers that feed the divided clocks' buffers
proc divider_flops {block} {
  global divider_buffers
  set flops {}
  foreach name $divider_buffers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "divider buffer $name not found"
    }
    set iterm [pass_through_input $inst]
    for {set depth 0} {$depth < 8 && $iterm ne ""} {incr depth} {
      set driver [net_driver [$iterm getNet]]
      if {$driver eq ""} {
        break
      }
      set driver_inst [$driver getInst]
      if {[is_flop $driver_inst]} {
        lappend flops [$driver_inst getName]
        break
      }
      set iterm [pass_through_input $driver_inst]
    }
  }
  if {[llength $flops] != [llength $divider_buffers]} {
    error "found divider registers {$flops} for buffers {$divider_buffers}"
  }
  return $flops
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  return [$bterm getNet]
}

# next SI pin or scan output behind a net, through buffers that repair added
proc chain_successor {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_flop $inst]} {
        return [list flop $inst]
      }
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out} [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
  }
  return {}
}

# flops of a chain in order, and the port it ends on
proc trace_chain {block port} {
  set net [port_net $block $port]
  set flops {}
  while {[llength $flops] < 100000} {
    set step [chain_successor $net]
    if {[llength $step] == 0} {
      return [list $flops ""]
    }
    lassign $step kind object
    if {$kind eq "port"} {
      return [list $flops $object]
    }
    lappend flops [$object getName]
    set net [[$object findITerm QN] getNet]
  }
  return [list $flops ""]
}
