model/macros/fakeram_256x128.sv
model/macros/fakeram_256x64.sv
model/kvsu_model.sv
tb/kvsu_tb_assertions.sv
tb/kvsu_tb.sv
