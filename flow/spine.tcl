set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $spine_layer]
set die [$block getDieArea]
set tracks [[$block findTrackGrid $layer] getGridX]
set half_pitch [expr {[$layer getPitchX] / 2}]

# whole groups of tracks, clipped to the die
set count 0
for {set first $spine_first_track} {$first < [llength $tracks]} {incr first $spine_period_tracks} {
  set last [expr {min($first + $spine_tracks, [llength $tracks]) - 1}]
  set x0 [expr {max([lindex $tracks $first] - $half_pitch, [$die xMin])}]
  set x1 [expr {min([lindex $tracks $last] + $half_pitch, [$die xMax])}]
  odb::dbObstruction_create $block $layer $x0 [$die yMin] $x1 [$die yMax]
  incr count
}
puts "spine: $count blockages on $spine_layer"
