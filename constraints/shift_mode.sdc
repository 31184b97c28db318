# Scan shift mode, for either grade: the file of the grade sets core_func_period first

set constraints_dir [file dirname [info script]]
set shift_mode 1

source $constraints_dir/clocks_shift.sdc

# Hold scan_en high, because the flops pass data along their chains in this mode.
set_case_analysis 1 [get_ports scan_en]

# Hold test_mode high, because reset synchronizers are bypassed and clock gates held open while shifting.
set_case_analysis 1 [get_ports test_mode]

# Hold both resets inactive, because the chains shift with the block out of reset, and in test mode the
# bypassed synchronizers would otherwise carry the reset pins straight to spec_ready and map_tvalid.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports apb_rst_n]

source $constraints_dir/derates.sdc
source $constraints_dir/io.sdc
source $constraints_dir/exceptions.sdc
