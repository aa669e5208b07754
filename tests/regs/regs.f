../../sim/ICGx1_ASAP7_75t_L.sv
../../rtl/jade_clock_gate.sv
../../rtl/jade_sync.sv
../../rtl/jade_reset_sync.sv
../../rtl/jade_handshake.sv
../../rtl/jade_regs_bus.sv
../../rtl/jade_regs_core.sv
../../rtl/jade_regs.sv
../../tb/jade_tb_ahb_checker.sv
../bench/jade_handshake_check.sv
tb_regs.sv
