set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps in the middle of the gaps between spine stripes, VDD and VSS in
# alternate gaps
set m7 [$tech findLayer $spine_layer]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [ord::dbu_to_microns [$m7 getPitchX]]
set period [expr {$spine_period_tracks * $m7_pitch}]
set gap_start [expr {$spine_first_track + $spine_tracks}]
set gap_end [expr {$spine_first_track + $spine_period_tracks - 1}]
set gap_centre [expr {([lindex $m7_tracks $gap_start] + [lindex $m7_tracks $gap_end]) / 2}]
set m7_offset [ord::dbu_to_microns [expr {$gap_centre - [$core xMin]}]]
set m7_offset [expr {fmod($m7_offset - $m7_strap_width / 2, 2 * $period)}]
if {$m7_offset < 0} {
  set m7_offset [expr {$m7_offset + 2 * $period}]
}

define_pdn_grid -name core -voltage_domains CORE -pins $spine_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer $spine_layer -width $m7_strap_width \
  -spacing [expr {$period - $m7_strap_width}] -pitch [expr {2 * $period}] -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand closer than the deck's 45 nm
add_pdn_connect -grid core -layers [list M6 $spine_layer] -cut_pitch $m6_m7_cut_pitch

# the macros' rails are on M4
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_masters \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen
