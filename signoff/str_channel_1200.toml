# str_channel_1200, the 1.2 GHz speed grade: the release's RTL laid out
# again at 833 ps in the release's outline, with its pins
include = ["signoff/str_channel_1200.limits.toml", "signoff/str_channel.power.toml"]
design = "build/str_channel_1200/design.json"
patience = 4

[vars]
build = "build/str_channel_1200"

[files]
synth = "$build/synth.v"
odb = "$build/final/str_channel.odb"
gds = "$build/final/str_channel.gds"

[[mode]]
name = "func"
sdc = ["constraints/str_channel_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/str_channel_1200.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[allow]]
what = "constant_output"
names = ["eq_index[0]", "eq_index[1]", "eq_index[2]"]
reason = "a tone beat starts at tone 8b and a read response carries index 0x100, so the three low index bits are always 0"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement"

# port budgets and neighbour models that the specification chooses, each
# budget at its share of the grade's period (450 ps at 909 ps is 412.5 ps)
[[timing.port]]
name = ["rst_n", "por_n"]
modes = ["func"]
input_ns = [0.0, 0.4125]

[[timing.port]]
name = ["phy_phase"]
modes = ["func"]
output_ns = [0.0, 0.4125]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4125]
output_ns = [0.0, 0.4125]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
