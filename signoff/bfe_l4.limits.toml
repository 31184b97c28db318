# Pomfret-BFE four-lane derivative limits, from the specification's targets
kind = "block"
kit = "asap7"

# the estimate is about 79,000 cells at L = 4 (the two-lane block's 69,134
# and about 4,750 a lane); the planned size is set at twice that, as in the
# two-lane files, because synthesis settings alone move the count by half
cells = 160000

[limits]
# 3% per rail at 1.25 times the peak workload's power; static drop is linear
# in the load current, so 3% / 1.25 = 2.4% at the workload's own power
ir_drop_pct = 2.4

[timing]
# crossings between the core clock and the APB clock, and asynchronous
# inputs, are bounded by one core clock period
max_delay_ns = 1.0

# core clock, the SoC fabric rate
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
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

# spectrum input, west edge: 450 ps of the core period outside the block
[[timing.port]]
name = "spec_*"
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# map output, AXI4-Stream, east edge: 500 ps of the core period outside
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
# accessed every cycle counts 3 mW, of which Liberty already gives 2.69 mW of
# clock-pin energy at 1 GHz and 0.13 mW of leakage
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 0.18
macro_mw.fakeram7_128x64 = 0.18
macro_mw.fakeregfile_64x64 = 0.18

# sustained imaging throughput of four lanes: 160x120 pixels and 15 bins an
# image, 64 cycles a pixel-bin, at least 50 images/s
[[goal]]
figure = "images_per_s"
value = "1000000000.0 / (period_ns * bench_pixel_bin_cycles * 288000.0)"
min = 50.0

# each Jacobi pivot, from its first read to its last write-back
[[goal]]
figure = "bench_pivot_cycles"
max = 112
