# The flow reads this file in place of the functional one. It lifts the case
# analysis on the scan ports, so that both modes are timed in one session:
# repair then buffers the scan enable and mends hold on shift paths between
# the trees. Sign-off reads the two mode files.
source [file join [file dirname [info script]] str_channel.func.sdc]

# scan ports free
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_clk]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
# Each clock mux passes either a functional clock or scan_clk, never both.
set_clock_groups -physically_exclusive -group scan_clk -group {clk_core clk_half clk_qtr}

# shift budgets
# The shift mode's port budgets against scan_clk, added to the functional
# ones, so that hold repair sees the scan inputs as sign-off times them.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set shift_inputs [get_ports {scan_in[*] rst_n por_n phy_data[*] phy_valid fft_rx_*}]
set_input_delay {*}$outside -max 3000 -add_delay $shift_inputs
set_input_delay {*}$outside -min 0 -add_delay $shift_inputs
set shift_outputs [get_ports {scan_out[*] phy_phase fft_tx_* eq_*}]
set_output_delay {*}$outside -max 3000 -add_delay $shift_outputs
set_output_delay {*}$outside -min 0 -add_delay $shift_outputs
