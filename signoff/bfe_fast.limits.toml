# Pomfret-BFE limits of the 1.2 GHz grade, from the specification's targets
kind = "block"
kit = "asap7"

# planned size is about 71,000 cells at L = 2; the ceiling stays twice the
# first estimate of 50,000
cells = 100000

[limits]
# 3% per rail at 1.25 times the peak workload's power; static drop is linear
# in the load current, so 3% / 1.25 = 2.4% at the workload's own power
ir_drop_pct = 2.4

[timing]
# crossings between the core clock and the APB clock, and asynchronous
# inputs, are bounded by one core clock period
max_delay_ns = 0.833

# core clock of the 1.2 GHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# spectrum input, west edge: 45% of the core period outside the block
[[timing.port]]
name = "spec_*"
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# map output, AXI4-Stream, east edge: 50% of the core period outside
[[timing.port]]
name = "map_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# APB, south edge: 4 ns of the 10 ns APB period each way
[[timing.port]]
name = "apb_p*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# scan data pins, south edge: 4 ns of the 10 ns shift period each way
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power for the drop at the slow corner, where the targets stand; an SRAM
# accessed every cycle counts 3 mW at 1 GHz, of which 0.13 mW is leakage, so
# 3.57 mW at 1.2 GHz; Liberty gives 3.23 mW of clock-pin energy and the
# leakage, which leaves 0.21 mW for each macro, rounded up
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 0.22
macro_mw.fakeram7_128x64 = 0.22
macro_mw.fakeregfile_128x64 = 0.22

# sustained imaging throughput of this grade: 160x120 pixels and 15 bins an
# image, at least 30 images/s
[[goal]]
figure = "images_per_s"
value = "1000000000.0 / (period_ns * bench_pixel_bin_cycles * 288000.0)"
min = 30.0

# each Jacobi pivot, from its first read to its last write-back
[[goal]]
figure = "bench_pivot_cycles"
max = 112

# the grade drops into the slot of the 1.0 GHz grade: the same 3:2 outline
# (223.182 x 148.770 um)
[[goal]]
figure = "die_area_um2"
max = 33210

# power at the sustained workload of this grade: release 3.0 drew 68.6 mW,
# 36.1 mW of it in memories clocked every cycle and 22.7 mW in register clocks
# and the clock tree; memories clocked only when accessed and gated registers
# bring it to at most 50 mW
[[goal]]
figure = "power_mw"
max = 50.0
