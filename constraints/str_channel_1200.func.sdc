# clk_core
create_clock -name clk_core -period 833.33 [get_ports clk_core]
set_clock_uncertainty -setup 25.00 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_half
# Defined on the clock buffer after the divider register, since a generated
# clock on the register's own output crashes the tree builder.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_clock_reset.u_half_buf.u_cell/Y]
set_clock_uncertainty -setup 50.00 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

# clk_qtr
# On the clock buffer after the divider register, as for clk_half.
create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 4 \
  [get_pins u_clock_reset.u_qtr_buf.u_cell/Y]
set_clock_uncertainty -setup 100.00 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [get_clocks clk_qtr]

# functional mode
# scan_mode is 0 in functional mode: the three clock muxes pass clk_core and
# the divided clocks, and scan_clk reaches no register.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is 0 in functional mode: scan flops take their functional inputs,
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# scan_clk only reaches the clock muxes, which scan_mode holds on the
# functional clocks, so holding it at 0 hides no path.
set_case_analysis 0 [get_ports scan_clk]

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
# The PHY's edge is given at the pins with no driving cell, so that no driver
# delay adds to the arrival. Setup takes the stated 60 ps. Hold takes 25 ps,
# the edge at FF, at SS too, since set_input_transition has no corner and the
# faster edge is the harder one for hold.
set_input_transition -max 60 [get_ports {phy_data[*] phy_valid}]
set_input_transition -min 25 [get_ports {phy_data[*] phy_valid}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# phy
set outside [at_mean_arrival clk_half]
set_input_delay {*}$outside -max 751.67 [get_ports {phy_data[*] phy_valid}]
set_input_delay {*}$outside -min 0 [get_ports {phy_data[*] phy_valid}]

# fft and equalizer
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 375.83 [get_ports fft_rx_*]
set_input_delay {*}$outside -min 0 [get_ports fft_rx_*]
set_output_delay {*}$outside -max 334.58 [get_ports fft_tx_*]
set_output_delay {*}$outside -min 0 [get_ports fft_tx_*]
set_output_delay {*}$outside -max 417.08 [get_ports eq_*]
set_output_delay {*}$outside -min 0 [get_ports eq_*]

# reset and phase
set_input_delay {*}$outside -max 412.50 [get_ports {rst_n por_n}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n por_n}]
set_output_delay {*}$outside -max 412.50 [get_ports phy_phase]
set_output_delay {*}$outside -min 0 [get_ports phy_phase]

# scan chains
# The chain ports serve only in shift mode. They are timed against clk_core
# with the budget of the reset and phase ports, so none is left open here.
set_input_delay {*}$outside -max 412.50 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 412.50 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
