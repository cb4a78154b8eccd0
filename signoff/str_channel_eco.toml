include = ["signoff/str_channel.limits.toml", "signoff/str_channel.power.toml"]
design = "build/eco/design.json"
patience = 4

[vars]
build = "build/eco/str_channel"
copy = "build/eco/src"

# the patched RTL's own synthesis, and the release's layout with its changed
# cones
[files]
synth = "build/eco/synth/synth.v"
odb = "$build/final/str_channel.odb"
gds = "$build/final/str_channel.gds"

# the release's final layout, as built from its own files
[frozen]
start = "build/str_channel/final/str_channel.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the release's restart cones that the new cones leave without loads, and
# the new register on its clock leaf
except = [
  "_120686_",
  "_120687_",
  "_120689_",
  "_120690_",
  "_120691_",
  "_120692_",
  "_120693_",
  "_120694_",
  "_120696_",
  "_136074_",
  "_136075_",
  "_136076_",
  "_136077_",
  "_136078_",
  "_136079_",
  "_146168_",
  "_146169_",
  "_146170_",
  "_146171_",
  "_146172_",
  "u_clock_reset.restart_due",
]
reason = "the twenty gates of the release's restart cones that the new cones leave without loads are swept, and the new restart_due register is a new sink of its clock leaf"

[[mode]]
name = "func"
sdc = ["constraints/str_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/str_channel.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["$copy/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$copy/tb/models/fakeregfile_64x64.sv"]

[[allow]]
what = "constant_output"
names = ["eq_index[0]", "eq_index[1]", "eq_index[2]"]
reason = "a tone beat starts at tone 8b and a read response carries index 0x100, so the three low index bits are always 0"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement"

# port budgets and neighbour models that the specification chooses
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["phy_phase"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["phy_data*", "phy_valid"]
driver = "INVxp33_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the ECO's own bounds on the frozen figures
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "cells_added"
max = 90

[[goal]]
figure = "nets_rerouted"
max = 2000
