set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set core_height [expr {[$core yMax] - $core_y0}]
set site_dbu [ord::microns_to_dbu $site_width]
set grid_y_dbu [ord::microns_to_dbu $macro_grid_y]
set channel_dbu [ord::microns_to_dbu $macro_channel]

proc snap_down {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

set placed {}
foreach {row centre facing banks} $macro_rows {
  set names {}
  foreach bank $banks {
    lassign $bank master_name pattern
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
        lappend found [$inst getName]
      }
    }
    if {[llength $found] == 0} {
      error "no $master_name matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }

  # a west-facing macro keeps its channel on its west side and an east-facing
  # one on its east side, so an inward row gets one channel of twice the depth
  set edge $core_x1
  set west_count [expr {$facing eq "inward" ? ([llength $names] + 1) / 2 : [llength $names]}]
  if {$facing eq "east"} {
    set west_count 0
  }
  set index 0
  foreach name $names {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    if {$index < $west_count} {
      set side west
      set x [snap_down [expr {$edge - $width}] $core_x0 $site_dbu]
      set edge [expr {$x - $channel_dbu}]
    } else {
      set side east
      set x [snap_down [expr {$edge - $channel_dbu - $width}] $core_x0 $site_dbu]
      set edge $x
    }
    set y [snap_down [expr {$core_y0 + int($centre * $core_height) - $height / 2}] 0 $grid_y_dbu]
    $inst setOrient [dict get $facing_orientation $side]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend placed $name
    incr index
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed [$inst getName]] < 0} {
    error "macro [$inst getName] has no row"
  }
}
puts "placed [llength $placed] macros"
