# Clock-domain crossings and asynchronous inputs

# Bound each crossing and asynchronous input to one functional core period of the grade, in ps, in both modes.
set crossing_bound $core_func_period

# Bound the APB-to-core crossing to one core period, because the request passes a two-flop synchronizer and the held address and write data must settle before it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Drop hold from APB to core, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Bound the core-to-APB crossing to one core period, because the acknowledge passes a two-flop synchronizer and the held read data must settle before it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Drop hold from core to APB, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Bound the core reset pin to one core period, because it is asynchronous to both clocks and enters through a two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]

# Drop hold on the core reset pin, because it has no clock.
set_false_path -hold -from [get_ports core_rst_n]

# Bound the APB reset pin to one core period, because it is asynchronous to both clocks and enters through a two-flop synchronizer in each.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports apb_rst_n]

# Drop hold on the APB reset pin, because it has no clock.
set_false_path -hold -from [get_ports apb_rst_n]
