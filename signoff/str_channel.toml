include = "signoff/str_channel.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/str_channel/synth/str_channel.v"
odb = "build/str_channel/final/str_channel.odb"
gds = "build/str_channel/final/str_channel.gds"

[[mode]]
name = "func"
sdc = ["constraints/str_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/str_channel.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement"
