# Scan shift mode

set constraints_dir [file dirname [info script]]
set shift_mode 1

source $constraints_dir/clocks_shift.sdc

# Hold scan_en high, because the flops pass data along their chains in this mode.
set_case_analysis 1 [get_ports scan_en]

# Hold test_mode high, because reset synchronizers are bypassed and clock gates held open while shifting.
set_case_analysis 1 [get_ports test_mode]

source $constraints_dir/derates.sdc
source $constraints_dir/io.sdc
source $constraints_dir/exceptions.sdc
