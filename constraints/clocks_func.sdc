# Functional clocks

# Create the core clock at the grade's period and the APB clock
create_clock -name core_clk -period $core_func_period [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# Set jitter and skew margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate latencies once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
