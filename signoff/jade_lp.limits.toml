# Marigold-JADE block implementation specification, as limits for the level
# jade_lp: revision 1.1 with its memory clocks gated and its power recovered,
# in the die and with the targets of the level jade

kind = "block"
kit = "asap7"

# planned size is about 85,000 cells; this ceiling is twice that
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# all targets hold at SS, IR drop included
[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_32x46 = 2.0 }
# the whole workload run of the functional mode, as for the level jade
mode = "func"
workload = "test=workload"

# core clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# fabric clock
[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# channel-estimate stream in
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# result stream out
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite register port and interrupt
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput, from the sustained run of the testbench
[[goal]]
figure = "bench_estimate_interval_cycles"
max = 5600

[[goal]]
figure = "bench_matrix_cycles"
max = 11000

[[goal]]
figure = "bench_pivot_turnaround_cycles"
max = 4

# outline, fixed at RTL freeze: a 3:2 die whose core holds the synthesized
# 18,483 um2 (cells and macros) at 66% starting utilization
[[goal]]
figure = "die_area_um2"
max = 28780

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.497
max = 1.503

# the released die (207.738 x 138.510 um), so that every base and revision
# fits the SoC's slot for the block
[[goal]]
figure = "die_width_um"
min = 207.73
max = 207.75

[[goal]]
figure = "die_height_um"
min = 138.50
max = 138.52

# power at SS on the workload: the 104.2 mW of the level jade less the
# memories' clock energy in the cycles that leave them idle, with margin
[[goal]]
figure = "power_mw"
max = 80.0

# the workload's nine frames take 51,716 core cycles (49,234 ns), so a power
# figure from a shorter, longer or windowed run is not taken
[[goal]]
figure = "workload_ns"
min = 48000
max = 50500
