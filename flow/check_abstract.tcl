source [file join [file dirname [info script]] plan.tcl]

set lef $::env(VIEW_LEF)
read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
  error "$lef holds no macro $design_name"
}
set tech [ord::get_db_tech]
set m7 [$tech findLayer $spine_layer]
puts "checking $lef"

set results {}
proc record {name faults detail} {
  global results
  if {[llength $faults] == 0} {
    lappend results [list PASS $name $detail]
  } else {
    set shown [lrange $faults 0 9]
    if {[llength $faults] > 10} {
      lappend shown "... [expr {[llength $faults] - 10}] more"
    }
    lappend results [list FAIL $name [join $shown "; "]]
  }
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# outline
set width [$master getWidth]
set height [$master getHeight]
set planned_width [ord::microns_to_dbu [expr {$core_width + 2 * $core_margin_x}]]
set planned_height [ord::microns_to_dbu [expr {$core_height + 2 * $core_margin_y}]]
set faults {}
if {$width != $planned_width || $height != $planned_height} {
  lappend faults "size [microns $width] x [microns $height] um, planned [microns $planned_width] x [microns $planned_height]"
}
if {[$master getType] ne "BLOCK"} {
  lappend faults "class [$master getType]"
}
record outline $faults "[microns $width] x [microns $height] um"

# signal pins on their edges and layers
set planned {}
foreach {edge from to items} $pin_plan {
  foreach port [expand_ports $items] {
    dict set planned $port $edge
  }
}
set faults {}
set supplies {}
set signals 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [list [$mterm getSigType] $boxes]
    continue
  }
  if {![dict exists $planned $name]} {
    lappend faults "$name is not in the pin plan"
    continue
  }
  incr signals
  set edge [dict get $planned $name]
  set layer [expr {$edge in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
  if {[llength $boxes] == 0} {
    lappend faults "$name has no shape"
  }
  foreach box $boxes {
    set on_edge [dict get [dict create \
      north [expr {[$box yMax] == $height}] south [expr {[$box yMin] == 0}] \
      east [expr {[$box xMax] == $width}] west [expr {[$box xMin] == 0}]] $edge]
    if {[[$box getTechLayer] getName] ne $layer || !$on_edge} {
      lappend faults "$name on [[$box getTechLayer] getName] at [microns [$box xMin]] [microns [$box yMin]], planned $layer on the $edge edge"
    }
  }
}
foreach name [dict keys $planned] {
  if {[$master findMTerm $name] eq "NULL"} {
    lappend faults "$name missing"
  }
}
record pins $faults "$signals signal pins of [dict size $planned] planned"

# supply pins
set faults {}
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    lappend faults "$name missing"
    continue
  }
  lassign [dict get $supplies $name] found boxes
  if {$found ne $type} {
    lappend faults "$name is $found"
  }
  if {[llength $boxes] == 0} {
    lappend faults "$name has no shape"
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne $m7} {
      lappend faults "$name on [[$box getTechLayer] getName]"
    }
  }
}
if {[dict size $supplies] != 2} {
  lappend faults "supply pins [dict keys $supplies]"
}
set strap_count 0
dict for {name entry} $supplies {
  incr strap_count [llength [lindex $entry 1]]
}
record supply $faults "[join [dict keys $supplies] { and }] on $spine_layer, $strap_count straps"

# obstructions below the spine layer cover the die
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] $box
}
set faults {}
set covered {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set level [$layer getRoutingLevel]
  set name [$layer getName]
  if {$level > [$m7 getRoutingLevel]} {
    if {[dict exists $obstructions $name]} {
      lappend faults "obstructions on $name"
    }
    continue
  }
  if {$level == [$m7 getRoutingLevel]} {
    continue
  }
  set whole 0
  if {[dict exists $obstructions $name]} {
    foreach box [dict get $obstructions $name] {
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        set whole 1
      }
    }
  }
  if {!$whole} {
    lappend faults "$name not covered"
  } else {
    lappend covered $name
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getRoutingLevel] > [$m7 getRoutingLevel]} {
        lappend faults "[$mterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
record cover $faults "[join $covered {, }] covered, nothing above $spine_layer"

# spine openings from the kit's track pattern
set handle [open $tracks_script]
set pattern [read $handle]
close $handle
if {![regexp -line "^make_tracks $spine_layer -x_offset (\\S+) -x_pitch (\\S+)" $pattern -> offset pitch]} {
  error "no $spine_layer tracks in $tracks_script"
}
set offset [ord::microns_to_dbu $offset]
set pitch [ord::microns_to_dbu $pitch]
set track_count [expr {($width - $offset) / $pitch + 1}]
set half_pitch [expr {$pitch / 2}]
set openings {}
for {set first $spine_first_track} {$first < $track_count} {incr first $spine_period_tracks} {
  set last [expr {min($first + $spine_tracks, $track_count) - 1}]
  lappend openings [list [expr {max($offset + $first * $pitch - $half_pitch, 0)}] \
    [expr {min($offset + $last * $pitch + $half_pitch, $width)}]]
}

# M7 open over each opening, and obstructed or pinned everywhere else
set shapes {}
if {[dict exists $obstructions $spine_layer]} {
  foreach box [dict get $obstructions $spine_layer] {
    lappend shapes [list obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {name entry} $supplies {
  foreach box [lindex $entry 1] {
    if {[$box getTechLayer] eq $m7} {
      lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set faults {}
set area 0
foreach shape $shapes {
  lassign $shape kind x0 y0 x1 y1
  set area [expr {$area + wide($x1 - $x0) * ($y1 - $y0)}]
  foreach span $openings {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      lappend faults "$kind at x [microns $x0] to [microns $x1] inside the opening at [microns [lindex $span 0]]"
    }
  }
  if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
    lappend faults "$kind at x [microns $x0] outside the die"
  }
}
set shapes [lsort -integer -index 1 $shapes]
for {set index 0} {$index < [llength $shapes]} {incr index} {
  lassign [lindex $shapes $index] kind x0 y0 x1 y1
  for {set other [expr {$index + 1}]} {$other < [llength $shapes]} {incr other} {
    lassign [lindex $shapes $other] other_kind ox0 oy0 ox1 oy1
    if {$ox0 >= $x1} {
      break
    }
    if {$oy0 < $y1 && $oy1 > $y0} {
      lappend faults "$kind and $other_kind overlap at x [microns $ox0] y [microns $oy0]"
    }
  }
}
set open_width 0
foreach span $openings {
  incr open_width [expr {[lindex $span 1] - [lindex $span 0]}]
}
set closed_area [expr {wide($width - $open_width) * $height}]
if {$area != $closed_area} {
  lappend faults [format "%s shapes cover %.1f um2 outside the openings, expected %.1f" $spine_layer \
    [expr {$area / 1e6}] [expr {$closed_area / 1e6}]]
}
record spine $faults [format "%d openings of %d tracks every %d over the whole height, %d tracks of %d open (%.1f%%)" \
  [llength $openings] $spine_tracks $spine_period_tracks [expr {$open_width / $pitch}] $track_count \
  [expr {100.0 * $open_width / $pitch / $track_count}]]

set failed 0
foreach result $results {
  lassign $result verdict name detail
  puts [format "%-4s %-8s %s" $verdict $name $detail]
  if {$verdict eq "FAIL"} {
    incr failed
  }
}
puts "[expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
