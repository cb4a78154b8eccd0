kind = "block"
kit = "asap7"

# 1.2 GHz speed grade of str_channel: the same function, outline and pins,
# with every clock 12/11 faster and every port budget kept at its share of
# its clock's period

# ceiling at twice the planned 50,000 instances
cells = 100000

[limits]
# the block's share of the 2.5% static IR budget; the chip top keeps the
# other 1.25% for its own grid down to the block's supply pins
ir_drop_pct = 1.25

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for ir, the 1.1 GHz estimates scaled to 1.2 GHz
[power.macro_mw]
fakeregfile_128x64 = 3.273
fakeregfile_64x64 = 2.182

# setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.83333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.66667
uncertainty_ns = [0.008, 0.05]

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 3.33333
uncertainty_ns = [0.008, 0.1]

# scan shift only
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# phy samples to clk_half: 820 ps at 550 MHz
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.75167]

# fft return to clk_core: 410 ps at 1.1 GHz
[[timing.port]]
name = ["fft_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.37583]

# fft send to clk_core: 365 ps at 1.1 GHz
[[timing.port]]
name = ["fft_tx_*"]
modes = ["func"]
output_ns = [0.0, 0.33458]

# equalizer to clk_core: 455 ps at 1.1 GHz
[[timing.port]]
name = ["eq_*"]
modes = ["func"]
output_ns = [0.0, 0.41708]

# one symbol per 34 core cycles, sustained
[[goal]]
figure = "bench_cycles_per_symbol"
max = 34.0

# the release outline, so that the grade drops into the same four placements
[[goal]]
figure = "core_area_um2"
max = 25986.0

[[goal]]
figure = "die_area_um2"
max = 27436.0
