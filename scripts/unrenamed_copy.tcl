read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

# give each renamed net its driver's name back, as the router leaves it
set count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^(.+)_net$} $name -> inst_name] && [$block findInst $inst_name] ne "NULL" \
    && [$block findNet $inst_name] eq "NULL"} {
    $net rename $inst_name
    incr count
  }
}
if {$count == 0} {
  error "no renamed net in $::env(FAULT_SOURCE)"
}
puts "$count nets named after their instances again"
write_db $::env(FAULT_DB)
