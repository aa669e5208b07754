../../sim/ICGx1_ASAP7_75t_L.sv
../../rtl/jade_clock_gate.sv
../../rtl/jade_out_rom.sv
../../rtl/jade_out_regfile.sv
../../rtl/jade_out_mac.sv
../../rtl/jade_out_divider.sv
../../rtl/jade_out_cordic.sv
../../rtl/jade_out_core.sv
../../rtl/jade_out_fetch.sv
../../rtl/jade_out_frame.sv
../../rtl/jade_out.sv
tb_jade_out.sv
