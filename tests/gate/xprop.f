../../sim/fakeram_256x64.sv
../../sim/fakeregfile_32x46.sv
tb_xprop.sv
