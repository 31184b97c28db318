tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_128x64.sv
tb/models/fakeregfile_128x64.sv
tb/bfe_tb_pkg.sv
tb/bfe_tb_checks.sv
tb/bfe_tb.sv
