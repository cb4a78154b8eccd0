# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# scan_mode is 1 in shift mode: the three clock muxes pass scan_clk, and the
# divider registers run on it as part of the core root.
set_case_analysis 1 [get_ports scan_mode]
# clk_core only reaches the core clock mux, which scan_mode holds on scan_clk,
# so holding it at 0 hides no path.
set_case_analysis 0 [get_ports clk_core]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
  [get_ports {clk_core rst_n por_n fft_rx_* scan_clk scan_mode scan_en scan_in[*]}]
# the PHY's edge as in functional mode
set_input_transition -max 60 [get_ports {phy_data[*] phy_valid}]
set_input_transition -min 25 [get_ports {phy_data[*] phy_valid}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan chains
# scan_en is timed, not held: it must settle within the shift budget at every
# scan flop and clock gate.
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
set_input_delay {*}$outside -max 3000 [get_ports {rst_n por_n phy_data[*] phy_valid fft_rx_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n por_n phy_data[*] phy_valid fft_rx_*}]
set_output_delay {*}$outside -max 3000 [get_ports {phy_phase fft_tx_* eq_*}]
set_output_delay {*}$outside -min 0 [get_ports {phy_phase fft_tx_* eq_*}]
