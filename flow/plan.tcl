source [file join [file dirname [info script]] setup.tcl]

# the chip top's M7 spine, counted in M7 tracks from the die's first track
set spine_layer M7
set spine_period_tracks 48
set spine_tracks 16
set spine_first_track 16

# power grid
set m7_strap_width 0.544
set m6_m7_cut_pitch 0.078

# design rule repair
# high-fanout nets sized with placement or global-route parasitics came out
# up to 7% over the slew limit once extracted, so repair aims 15% below it
set slew_margin 15
set cap_margin 15

# floorplan
set utilization_target 0.54
set aspect_ratio 1.6
# the die is placed four times at the top, so it keeps the core's 1.6:1 with
# margins of 2.16 um east and west and 1.35 um (five rows) north and south
set core_margin_x 2.16
set core_margin_y 1.35
# the outline is fixed at RTL freeze: the routed block of run route-3 holds
# 11,571 um2 of cells and 2,434 um2 of macros, which fill this core to 54%
set core_width 203.904
set core_height 127.44
# repair, the clock tree and hold buffers grow the placed cells by about this
# factor on the way to the routed block
set cell_growth 1.15
set macro_channel 6.0
set macro_grid_y 2.16
set macro_row_halo 1.08

# macro rows by centre height, pin side and banks from east to west, filled
# from the east core edge
# the sample buffer's read mux serves all four banks, so its row faces inward
# onto one channel, the east half facing west and the west half east
set macro_rows {
  lower 0.26 inward {{fakeregfile_128x64 u_sample_buffer.*}}
  upper 0.74 west {{fakeregfile_128x64 u_tone_hold.*} {fakeregfile_64x64 u_phase_acc.*}}
}
set facing_orientation {west R0 east MY}

# pin groups by edge, each spread over a span given in fractions of the edge
# from its west or south end, in the order written
set pin_plan {
  north 0.02 0.98 {eq_data[191:0] eq_index[8:0] eq_valid}
  east 0.02 0.48 {fft_tx_data[0:127] fft_tx_tag[0:3] fft_tx_valid}
  east 0.52 0.98 {fft_rx_data[0:191] fft_rx_tag[0:3] fft_rx_type[0:1] fft_rx_valid}
  south 0.02 0.47 {phy_data[0:127]}
  south 0.485 0.515 {clk_core rst_n por_n phy_phase}
  south 0.53 0.98 {phy_data[128:255] phy_valid}
  west 0.05 0.95 {scan_clk scan_mode scan_en scan_in[0:23] scan_out[0:23]}
}
set pin_depth 0.192

proc expand_ports {items} {
  set names {}
  foreach item $items {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $item
    }
  }
  return $names
}

# clocks
set clock_roots {
  clk_core u_clock_reset.u_core_mux.u_cell
  clk_half u_clock_reset.u_half_mux.u_cell
  clk_qtr  u_clock_reset.u_qtr_mux.u_cell
}
set kept_cell_clock_pins {ICG* {CLK} AO22* {A1 B1} BUF* {A}}
set divider_buffers {u_clock_reset.u_half_buf.u_cell u_clock_reset.u_qtr_buf.u_cell}

# scan
set scan_chain_count 24
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# placement
set place_density 0.60
# one timing-driven pass, since each takes minutes at this size
set place_timing_overflow {30}

# constraints
set sdc_func $project_dir/constraints/str_channel.func.sdc
set sdc_shift $project_dir/constraints/str_channel.shift.sdc
set sdc_flow $project_dir/constraints/str_channel.flow.sdc
if {[info exists ::env(SDC_FUNC)] && $::env(SDC_FUNC) ne ""} {
  set sdc_func [file normalize $::env(SDC_FUNC)]
}
if {[info exists ::env(SDC_SHIFT)] && $::env(SDC_SHIFT) ne ""} {
  set sdc_shift [file normalize $::env(SDC_SHIFT)]
}
