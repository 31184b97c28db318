# Sign-off settings of the two-lane layout that both of its grades share: its files, its memories' models and its
# hand-off views. signoff/bfe.toml (1.0 GHz) and signoff/bfe_fast.toml (1.2 GHz) include it.

[files]
synth = "build/synth/bfe_top.synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# hand-off views of release 4.0, committed by make handoff-commit and built by make handoff-views
[[rebuilt]]
committed = "handoff/release_4.0/bfe_top.lef"
built = "build/handoff/bfe_top.lef"

[[rebuilt]]
committed = "handoff/release_4.0/bfe_top_SS.lib"
built = "build/handoff/bfe_top_SS.lib"

[[rebuilt]]
committed = "handoff/release_4.0/bfe_top_TT.lib"
built = "build/handoff/bfe_top_TT.lib"

[[rebuilt]]
committed = "handoff/release_4.0/bfe_top_FF.lib"
built = "build/handoff/bfe_top_FF.lib"

[[rebuilt]]
committed = "handoff/release_4.0/bfe_top.sdc"
built = "build/handoff/bfe_top.sdc"

[[rebuilt]]
committed = "handoff/release_4.0/bfe_top_fast.sdc"
built = "build/handoff/bfe_top_fast.sdc"

[[rebuilt]]
committed = "handoff/release_4.0/bumps.csv"
built = "build/handoff/bumps.csv"
