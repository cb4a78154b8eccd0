set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# every signal port has a place in the plan
set planned {}
foreach {edge from to items} $pin_plan {
  foreach port [expand_ports $items] {
    dict set planned $port 1
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $planned [$bterm getName]]} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

suppress_message PPL 70
foreach {edge from to items} $pin_plan {
  set ports [expand_ports $items]
  if {$edge in {north south}} {
    set layer $pin_layer_vertical
    set size [list 0.024 $pin_depth]
    set low [expr {$die_x0 + $from * ($die_x1 - $die_x0)}]
    set high [expr {$die_x0 + $to * ($die_x1 - $die_x0)}]
    set fixed [expr {$edge eq "north" ? $die_y1 : $die_y0}]
  } else {
    set layer $pin_layer_horizontal
    set size [list $pin_depth 0.024]
    set low [expr {$die_y0 + $from * ($die_y1 - $die_y0)}]
    set high [expr {$die_y0 + $to * ($die_y1 - $die_y0)}]
    set fixed [expr {$edge eq "east" ? $die_x1 : $die_x0}]
  }

  # spread over the span, on the layer's tracks
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set count [llength $ports]
  set step [expr {($high - $low) / $count}]
  set used {}
  for {set index 0} {$index < $count} {incr index} {
    set target [ord::microns_to_dbu [expr {$low + ($index + 0.5) * $step}]]
    set track [lsearch -sorted -integer -bisect $tracks $target]
    set position [ord::dbu_to_microns [lindex $tracks [expr {max($track, 0)}]]]
    if {[dict exists $used $position]} {
      error "pins of $edge crowd one track at $position"
    }
    dict set used $position 1
    if {$edge in {north south}} {
      set location [list $position $fixed]
    } else {
      set location [list $fixed $position]
    }
    place_pin -pin_name [lindex $ports $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
  }
}
