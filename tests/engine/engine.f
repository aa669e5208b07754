../../sim/ICGx1_ASAP7_75t_L.sv
../../rtl/jade_clock_gate.sv
../../rtl/jade_engine_regfile.sv
../../rtl/jade_engine_angle.sv
../../rtl/jade_engine_lane.sv
../../rtl/jade_engine_sequencer.sv
../../rtl/jade_engine.sv
jade_engine_tb.sv
