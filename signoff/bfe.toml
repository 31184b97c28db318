# Sign-off of the layout at the 1.0 GHz grade: core_clk at 1.0 ns in functional mode
include = ["signoff/bfe.limits.toml", "flow/feed_points.toml", "signoff/bfe_common.toml", "signoff/bfe_layout.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
