# Sign-off settings that every configuration shares: the scan ports, the allowed unread inputs, the crossings and
# the power workload. The two-lane grades (signoff/bfe.toml, signoff/bfe_fast.toml) add signoff/bfe_layout.toml,
# and the four-lane derivative (signoff/bfe_l4.toml) its own files, macros and views, each with its own limits,
# design file and constraints.

# scan data pins in functional mode: the chains stand still, so the shift budget
# of 40% of the period is kept on the core and APB clocks
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the synthesized netlist has the ports but no chains"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the registers are 32-bit words, so the byte offset is not decoded; the slave starts a transfer on apb_psel and raises apb_pready no earlier than four apb_clk cycles later, inside the access phase, so apb_penable carries nothing it needs"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request"]
reason = "the APB request enters core_clk through the responder's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.address", "u_apb_bridge.write", "u_apb_bridge.write_data"]
reason = "address and write data are held in apb_clk flops while the request is high, and core_clk takes them only after the synchronized request rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.u_responder.acknowledge"]
reason = "the acknowledge enters apb_clk through the bridge's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.u_responder.read_data", "u_apb_bridge.u_responder.error"]
reason = "read data and the error flag are held in core_clk flops while the acknowledge is high, and apb_clk takes them only after the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset pin feeds only two-flop synchronizers, one per receiving clock, which assert and release it in that clock"
