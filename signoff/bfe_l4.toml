# Sign-off of the four-lane derivative at 1.0 GHz: core_clk at 1.0 ns in functional mode. It has its own design
# file, layout files and build folder, because included settings can't override one another and the two-lane
# layout's settings name its own views and macros.
include = ["signoff/bfe_l4.limits.toml", "flow/l4/feed_points.toml", "signoff/bfe_common.toml"]
design = "design_l4.json"

[files]
synth = "build/l4/synth/bfe_top.synth.v"
def = "build/l4/flow/6_final.def"
gds = "build/l4/flow/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
