read_db $::env(SWAP_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set handle [open $::env(SWAP_FILE)]
set count 0
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line eq ""} {
    continue
  }
  # names keep their escaped brackets, so the line is not read as a list
  if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
    error "unreadable swap line: $line"
  }
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "cannot swap $name to $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "swap of $name to $master_name refused"
  }
  incr count
}
close $handle

write_db $::env(SWAP_OUTPUT)
puts "eco_swap: $count cells swapped onto [file tail $::env(SWAP_INPUT)]"
