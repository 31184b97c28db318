# Functional mode, for either grade: the file of the grade sets core_func_period first

set constraints_dir [file dirname [info script]]
set shift_mode 0

source $constraints_dir/clocks_func.sdc

# Hold scan_en low, because the scan flops take functional data in this mode.
set_case_analysis 0 [get_ports scan_en]

# Hold test_mode low, because reset synchronizers and clock gates act as in the application.
set_case_analysis 0 [get_ports test_mode]

source $constraints_dir/derates.sdc
source $constraints_dir/io.sdc
source $constraints_dir/exceptions.sdc
