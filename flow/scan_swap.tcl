set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_net [port_net $block $scan_enable_port]
set dividers [divider_flops $block]
set swapped 0
set kept {}

# swapMaster refuses a master with more pins, so each flop is made anew
# under its own name
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_flop $inst]} {
    continue
  }
  set name [$inst getName]
  if {[lsearch -exact $dividers $name] >= 0} {
    continue
  }
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> base flavour] || ![dict exists $scan_swap $base]} {
    lappend kept "$name $master_name"
    continue
  }
  set scan_master [$db findMaster [dict get $scan_swap $base]_ASAP7_75t_$flavour]

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

puts "scan swap: $swapped flops swapped, dividers kept: $dividers"
if {[llength $kept] > 0} {
  error "flops without a scan twin: [join $kept {, }]"
}
