read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
# mirrored in place, its pins face away from its logic
set location [$macro getLocation]
set turned [dict get {R0 MY MY R0 MX R180 R180 MX} [$macro getOrient]]
$macro setPlacementStatus PLACED
$macro setOrient $turned
$macro setLocation {*}$location
$macro setPlacementStatus FIRM
puts "turned [$macro getName] to $turned"
write_db $::env(FAULT_DB)
