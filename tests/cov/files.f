../../sim/ICGx1_ASAP7_75t_L.sv
../../sim/fakeram_256x64.sv
../../sim/fakeregfile_32x46.sv
../../rtl/jade_clock_gate.sv
../../rtl/jade_stream_in.sv
../../rtl/jade_inbuf.sv
../../rtl/jade_bank.sv
../../rtl/jade_cov_window.sv
../../rtl/jade_cov_lane.sv
../../rtl/jade_cov_load.sv
../../rtl/jade_cov.sv
tb_cov.sv
