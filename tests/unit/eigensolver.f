rtl/bfe_pkg.sv
rtl/bfe_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_L.sv
rtl/sram_128x64.sv
tb/models/fakeram7_128x64.sv
rtl/eig_schedule.sv
rtl/cordic_vector.sv
rtl/cordic_rotate.sv
rtl/rotation_lane.sv
rtl/eig_harvest.sv
rtl/eig_seq.sv
rtl/eigensolver.sv
tests/unit/eigensolver_tb.sv
