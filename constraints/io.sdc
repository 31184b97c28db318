# Port drivers, loads and budgets

# Drive clocks, resets and test pins by a strong buffer
set control_ports [get_ports {core_clk apb_clk core_rst_n apb_rst_n scan_en test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $control_ports

# Drive data inputs by a small buffer
set data_inputs [get_ports {spec_valid spec_data* spec_bin* map_tready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs

# Drive scan inputs as data while shifting and as test pins otherwise
if {$shift_mode} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_in*]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_in*]
}

# Load every output
set_load 10 [all_outputs]

# Count budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]
set core_period [get_property [get_clocks core_clk] period]
set apb_period [get_property [get_clocks apb_clk] period]

# Spectrum input, west edge: 45% of the core period outside
set spec_inputs [get_ports {spec_valid spec_data* spec_bin*}]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $spec_inputs
set_input_delay {*}$core_outside -min 0 $spec_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports spec_ready]
set_output_delay {*}$core_outside -min 0 [get_ports spec_ready]

# Map output, east edge: 50% of the core period outside
set map_outputs [get_ports {map_tvalid map_tdata* map_tlast map_tuser*}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports map_tready]
set_input_delay {*}$core_outside -min 0 [get_ports map_tready]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $map_outputs
set_output_delay {*}$core_outside -min 0 $map_outputs

# APB, south edge: 40% of the APB period outside
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max [expr {0.40 * $apb_period}] $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max [expr {0.40 * $apb_period}] $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Resets, south edge.
# Give the asynchronous resets a clock as well, so that the timer counts the synchronizers' first stages as constrained.
# Their bound is the maximum delay among the exceptions.
set reset_ports [get_ports {core_rst_n apb_rst_n}]
set_input_delay {*}$core_outside 0 $reset_ports

# Scan data, south edge: 40% of the period outside, on the clock of each chain.
# Chain 15 holds the APB clock's registers and chains 0 to 14 the core clock's, because no chain mixes clocks.
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == 15} {
    set scan_outside $apb_outside
    set scan_period $apb_period
  } else {
    set scan_outside $core_outside
    set scan_period $core_period
  }
  set scan_input [get_ports "scan_in\[$chain\]"]
  set scan_output [get_ports "scan_out\[$chain\]"]
  set_input_delay {*}$scan_outside -max [expr {0.40 * $scan_period}] $scan_input
  set_input_delay {*}$scan_outside -min 0 $scan_input
  set_output_delay {*}$scan_outside -max [expr {0.40 * $scan_period}] $scan_output
  set_output_delay {*}$scan_outside -min 0 $scan_output
}
