set block [ord::get_db_block]

# scan flops by domain, with their placed centres
set members {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set domain [flop_domain $inst]
  if {$domain eq ""} {
    error "scan flop [$inst getName] reaches no clock root"
  }
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  dict lappend members $domain [list [$inst getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# the common maximum length is the least that fits every domain into the
# ports, and spare ports go to the domains with the longest chains
set total 0
dict for {domain flops} $members {
  incr total [llength $flops]
}
set longest [expr {($total + $scan_chain_count - 1) / $scan_chain_count}]
while 1 {
  set chains {}
  set used 0
  dict for {domain flops} $members {
    set count [expr {([llength $flops] + $longest - 1) / $longest}]
    dict set chains $domain $count
    incr used $count
  }
  if {$used <= $scan_chain_count} {
    break
  }
  incr longest
}
for {} {$used < $scan_chain_count} {incr used} {
  set widest ""
  set widest_length 0
  dict for {domain count} $chains {
    set length [expr {double([llength [dict get $members $domain]]) / $count}]
    if {$length > $widest_length} {
      set widest $domain
      set widest_length $length
    }
  }
  dict incr chains $widest
}

# each domain in vertical strips of equal count, one a chain, walked in bands
# from south to north
set band [ord::microns_to_dbu 2.16]
set order {}
dict for {domain count} $chains {
  set flops [lsort -integer -index 1 [dict get $members $domain]]
  set size [llength $flops]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$size / $count + ($chain < $size % $count ? 1 : 0)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set keyed {}
    foreach flop $strip {
      lassign $flop name x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 == 0 ? $x : -$x}]
      lappend keyed [list $name $row $along]
    }
    set walk {}
    foreach flop [lsort -integer -index 2 $keyed] {
      lappend walk $flop
    }
    set walk [lsort -integer -index 1 $walk]
    lappend order [list $domain [lmap flop $walk {lindex $flop 0}]]
  }
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# each scan output leaves the tie driver of the RTL for the last flop of its
# chain, and the driver goes once nothing else needs it
proc move_output_port {block port net} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set input [pass_through_input $driver]
    set upstream [expr {$input eq "" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $upstream
  }
}

set handle [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $order {
  lassign $chain domain flops
  set net [port_net $block $scan_in_port\[$index\]]
  foreach name $flops {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }
  move_output_port $block $scan_out_port\[$index\] $net
  puts $handle "chain $index domain $domain length [llength $flops] in $scan_in_port\[$index\] out $scan_out_port\[$index\]"
  foreach name $flops {
    puts $handle "  $name"
  }
  incr index
}
close $handle

dict for {domain count} $chains {
  puts "scan: $domain [llength [dict get $members $domain]] flops in $count chains"
}
puts "scan: longest chain $longest"
