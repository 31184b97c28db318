# Scan shift mode of the 1.0 GHz grade

# The core clock's functional period in ps, from which the crossing bound derives. Shift runs at 10 ns on every clock.
set core_func_period 1000

source [file dirname [info script]]/shift_mode.sdc
