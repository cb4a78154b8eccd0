source [file join [file dirname [info script]] plan.tcl]

set view_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set work_dir $view_dir/work
file mkdir $work_dir

read_db $view_db
set_thread_count $threads
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer $spine_layer]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# spine openings from the track grid
set tracks [[$block findTrackGrid $m7] getGridX]
set half_pitch [expr {[$m7 getPitchX] / 2}]
set openings {}
for {set first $spine_first_track} {$first < [llength $tracks]} {incr first $spine_period_tracks} {
  set last [expr {min($first + $spine_tracks, [llength $tracks]) - 1}]
  lappend openings [list [expr {max([lindex $tracks $first] - $half_pitch, $die_x0)}] \
    [expr {min([lindex $tracks $last] + $half_pitch, $die_x1)}]]
}

# the layout's own blockages on M7 must be exactly these
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= $die_y0 && [$box yMax] >= $die_y1} {
    lappend blocked [list [$box xMin] [$box xMax]]
  }
}
if {[lsort -integer -index 0 $blocked] ne $openings} {
  error "the $spine_layer blockages of [file tail $view_db] differ from the spine plan"
}

# no M7 metal of the block inside an opening
proc inside_opening {x0 x1} {
  global openings
  foreach span $openings {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 1
    }
  }
  return 0
}

set intrusions {}
set m7_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m7} {
        continue
      }
      if {[$bterm getSigType] ni {POWER GROUND}} {
        error "signal pin [$bterm getName] on $spine_layer"
      }
      lappend m7_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[inside_opening [$box xMin] [$box xMax]]} {
        lappend intrusions "pin [$bterm getName] at x [microns [$box xMin]]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set on_m7 [expr {$m7 in [list [$via getTopLayer] [$via getBottomLayer]]}]
      } else {
        set on_m7 [expr {[$box getTechLayer] eq $m7}]
      }
      if {$on_m7 && [inside_opening [$box xMin] [$box xMax]]} {
        lappend intrusions "[$net getName] special wire at x [microns [$box xMin]]"
      }
    }
  }
}

# signal wires shape by shape, with the M7 enclosures of their vias
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        if {[$shape getTechLayer] eq $m7 && [inside_opening [$shape xMin] [$shape xMax]]} {
          lappend intrusions "[$net getName] wire at x [microns [$shape xMin]]"
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set boxes [$via getBoxes]
      set origin [expr {[$shape xMin] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]}]
      foreach box $boxes {
        if {[$box getTechLayer] eq $m7 \
          && [inside_opening [expr {$origin + [$box xMin]}] [expr {$origin + [$box xMax]}]]} {
          lappend intrusions "[$net getName] via at x [microns [expr {$origin + [$box xMin]}]]"
        }
      }
    }
  }
}
if {[llength $intrusions]} {
  puts [join [lrange $intrusions 0 19] "\n"]
  error "[llength $intrusions] shapes of the block on $spine_layer inside the spine"
}
puts "spine: [llength $openings] openings on $spine_layer, no shape of the block inside"

# cover
set cover $work_dir/cover.lef
write_abstract_lef -bloat_occupied_layers $cover

# M7 obstruction in stripes between the openings, cut around the supply pins
# The top's V7 vias land on the pins, so no obstruction may overlap them.
proc subtract_box {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $box]
  }
  set pieces {}
  if {$hx0 > $x0} { lappend pieces [list $x0 $y0 $hx0 $y1] }
  if {$hx1 < $x1} { lappend pieces [list $hx1 $y0 $x1 $y1] }
  set cx0 [expr {max($x0, $hx0)}]
  set cx1 [expr {min($x1, $hx1)}]
  if {$hy0 > $y0} { lappend pieces [list $cx0 $y0 $cx1 $hy0] }
  if {$hy1 < $y1} { lappend pieces [list $cx0 $hy1 $cx1 $y1] }
  return $pieces
}

set stripes {}
set left $die_x0
foreach span [concat $openings [list [list $die_x1 $die_x1]]] {
  if {[lindex $span 0] > $left} {
    lappend stripes [list $left $die_y0 [lindex $span 0] $die_y1]
  }
  set left [lindex $span 1]
}
foreach pin $m7_pins {
  set cut {}
  foreach stripe $stripes {
    lappend cut {*}[subtract_box $stripe $pin]
  }
  set stripes $cut
}
set stripes [lsort -integer -index 0 [lsort -integer -index 1 $stripes]]

set lines {}
foreach stripe $stripes {
  lassign $stripe x0 y0 x1 y1
  lappend lines "     RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}
set handle [open $cover]
set text [read $handle]
close $handle
set obs_at [string first "\n  OBS\n" $text]
set pattern "\n    LAYER $spine_layer ;\n     RECT  (\\S+) (\\S+) (\\S+) (\\S+) ;\n"
if {$obs_at < 0 || ![regexp -indices -start $obs_at $pattern $text found]} {
  error "no $spine_layer cover in the obstructions of $cover"
}
regexp -start $obs_at $pattern $text -> x0 y0 x1 y1
if {[list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]] \
  ne [list $die_x0 $die_y0 $die_x1 $die_y1]} {
  error "the $spine_layer cover of $cover is not the die"
}
set text [string replace $text {*}$found "\n    LAYER $spine_layer ;\n[join $lines \n]\n"]

set abstract $view_dir/$design_name.lef
set handle [open $abstract w]
puts -nonewline $handle $text
close $handle
puts "abstract: [llength $stripes] $spine_layer obstructions around [llength $openings] openings and [llength $m7_pins] supply pins"
