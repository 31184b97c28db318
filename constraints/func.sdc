# Functional mode of the 1.0 GHz grade

# The core clock's functional period in ps. The clocks, the port budgets and the crossing bound derive from it.
set core_func_period 1000

source [file dirname [info script]]/func_mode.sdc
