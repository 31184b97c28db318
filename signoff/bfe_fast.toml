# Sign-off of the layout at the 1.2 GHz grade: core_clk at 0.833 ns in functional mode. Its design file differs
# from design.json only in core_clk's period and target and in the flow's constraints, so that the testbench and
# the power workload run at the grade's period. The testbench runs core_clk at 0.832 ns, because it toggles the
# clock every half period at a 1 ps resolution: 0.4165 ns rounds to 0.417 ns, and its phase arithmetic, which
# places each input change a tenth of a period from the edges, then drifts by 1 ps a cycle until a reset pin
# changes at an edge (run apb_reset fails at 0.833 ns and passes at 0.832 and 0.834 ns). 0.832 ns is 0.1% faster
# than the grade and within the sign-off's 1% between the workload's period and the constraints'.
include = ["signoff/bfe_fast.limits.toml", "flow/feed_points.toml", "signoff/bfe_common.toml", "signoff/bfe_layout.toml"]
design = "design_fast.json"

[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_fast.sdc"]
