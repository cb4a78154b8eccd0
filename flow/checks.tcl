proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_inside {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

proc block_macros {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# the macro edge that its signal pins lie on
proc macro_pin_side {inst} {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set sides {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_list [$iterm getBBox]] px0 py0 px1 py1
    if {$px0 == $x0} { dict incr sides west }
    if {$px1 == $x1} { dict incr sides east }
    if {$py0 == $y0} { dict incr sides south }
    if {$py1 == $y1} { dict incr sides north }
  }
  set best ""
  set most 0
  dict for {side count} $sides {
    if {$count > $most} {
      set best $side
      set most $count
    }
  }
  return $best
}

# the strip of the given depth in front of a macro's pins
proc macro_channel_box {inst side depth} {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  switch $side {
    west { return [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
    east { return [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
    south { return [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
    north { return [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
  }
  return [list $x0 $y0 $x1 $y1]
}

# overlaps, core, grids, fixing and pin channels
proc macro_faults {block} {
  global site_width row_height macro_channel
  set faults {}
  set core [box_list [$block getCoreArea]]
  set core_x0 [lindex $core 0]
  set core_y0 [lindex $core 1]
  set site [ord::microns_to_dbu $site_width]
  set row [ord::microns_to_dbu $row_height]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set depth [ord::microns_to_dbu $macro_channel]
  set macros [block_macros $block]

  foreach inst $macros {
    set name [$inst getName]
    set box [box_list [$inst getBBox]]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {![box_inside $box $core]} {
      lappend faults "$name lies outside the core"
    }
    if {($x - $core_x0) % $site != 0 || ($y - $core_y0) % $row != 0} {
      lappend faults "$name at ($x, $y) is off the site and row grid"
    }
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      lappend faults "$name is off the manufacturing grid"
    }
    set side [macro_pin_side $inst]
    set channel [macro_channel_box $inst $side $depth]
    if {![box_inside $channel $core]} {
      lappend faults "$name has its pin channel ($side) outside the core"
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [box_list [$other getBBox]]
      if {[boxes_overlap $box $other_box] && [$inst getName] < [$other getName]} {
        lappend faults "$name overlaps [$other getName]"
      }
      if {[boxes_overlap $channel $other_box]} {
        lappend faults "[$other getName] stands in the pin channel of $name"
      }
    }
  }
  return $faults
}

# instances whose supply pins are not on VDD and VSS
proc supply_faults {block} {
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
  return $faults
}

# endpoints and ports that check_setup finds without a constraint or a clock
proc timing_setup_faults {{categories {}}} {
  tee -quiet -variable messages [list check_setup -verbose {*}$categories]
  set faults {}
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> text]} {
      lappend faults $text
    }
  }
  return $faults
}
