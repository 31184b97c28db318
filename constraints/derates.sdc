# On-chip variation

# Derate cells and nets by 5% both ways
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories by 10% instead, because their Liberty holds a typical corner only.
# They are found as the instances whose Liberty cell is a memory, so that every block's SRAMs match.
set memory_cells [get_lib_cells -of_objects [get_cells -hierarchical -filter "is_memory" *]]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells
