kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 instances
cells = 100000

[limits]
# the block's share of the 2.5% static IR budget; the chip top keeps the
# other 1.25% for its own grid down to the block's supply pins
ir_drop_pct = 1.25

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for ir, estimates at 1.1 GHz
[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeregfile_64x64 = 2.0

# setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.90909
uncertainty_ns = [0.008, 0.02727]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.81818
uncertainty_ns = [0.008, 0.05454]

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 3.63636
uncertainty_ns = [0.008, 0.10909]

# scan shift only
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# phy samples to clk_half
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.82]

# fft return to clk_core
[[timing.port]]
name = ["fft_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.41]

# fft send to clk_core
[[timing.port]]
name = ["fft_tx_*"]
modes = ["func"]
output_ns = [0.0, 0.365]

# equalizer to clk_core
[[timing.port]]
name = ["eq_*"]
modes = ["func"]
output_ns = [0.0, 0.455]

# one symbol per 34 core cycles, sustained
[[goal]]
figure = "bench_cycles_per_symbol"
max = 34.0

# outline fixed at RTL freeze: the core holds the frozen cells and macros at
# 54% utilization, and the die adds the core margins
[[goal]]
figure = "core_area_um2"
max = 25986.0

[[goal]]
figure = "die_area_um2"
max = 27436.0
