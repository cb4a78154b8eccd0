read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

# margins of 2.16 um all round give a die of 1.58:1 around the 1.6:1 core
set die [$block getDieArea]
set taller [odb::Rect]
$taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + int([ord::microns_to_dbu 1.62])}]
$block setDieArea $taller
puts "die set to [ord::dbu_to_microns [$taller dx]] x [ord::dbu_to_microns [$taller dy]] um"
write_db $::env(FAULT_DB)
