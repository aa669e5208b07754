# JADE functional mode of the 1.1 GHz grade jade_1100 (times in ps, loads in fF)
# As the functional mode of jade, with core_clk at 909 ps. The port budgets
# stay absolute times, and the bounds that follow the core period (scan
# ports, reset release, clock crossings) follow the new one.

# clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# mode
# Functional mode holds the scan enable and the test mode low, so the scan
# inputs, the reset bypass and the forced clock-gate enables are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The port budgets count from the mean clock arrival at the registers, which
# the sourced procedures find once the clock tree is built.
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set fabric_ref [at_mean_arrival fabric_clk]

# channel-estimate stream in (west)
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_ref -max 430 $stream_in
set_input_delay {*}$core_ref -min 0 $stream_in
set_output_delay {*}$core_ref -max 430 [get_ports s_axis_tready]
set_output_delay {*}$core_ref -min 0 [get_ports s_axis_tready]

# result stream out (east)
set_input_delay {*}$core_ref -max 380 [get_ports m_axis_tready]
set_input_delay {*}$core_ref -min 0 [get_ports m_axis_tready]
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_ref -max 380 $stream_out
set_output_delay {*}$core_ref -min 0 $stream_out

# register port and interrupt (north)
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_ref -max 1250 $ahb_in
set_input_delay {*}$fabric_ref -min 0 $ahb_in
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_output_delay {*}$fabric_ref -max 1250 $ahb_out
set_output_delay {*}$fabric_ref -min 0 $ahb_out

# test ports (south)
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_ref -max 454.5 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_ref -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_ref -max 454.5 $core_scan_in
set_input_delay {*}$core_ref -min 0 $core_scan_in
set_output_delay {*}$core_ref -max 454.5 $core_scan_out
set_output_delay {*}$core_ref -min 0 $core_scan_out
set_input_delay {*}$fabric_ref -max 1250 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_ref -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_ref -max 1250 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_ref -min 0 [get_ports {scan_out[15]}]

# resets
# Each reset is asserted asynchronously and released through a two-stage
# synchroniser, so its assertion has no relation to any clock edge. We bound the
# path to the synchroniser's clear pins by half a core period and drop its
# removal check. The assertion also reaches the gated ready and valid outputs
# at once, and that path stays untimed because no clock launches it.
set reset_ports [get_ports {core_rst_n fabric_rst_n}]
set_max_delay 454.5 -ignore_clock_latency -from $reset_ports -to [all_registers -async_pins]
set_false_path -hold -from $reset_ports

# clock crossings
# Every signal between the two clocks goes through a synchroniser or is held
# steady by the request and acknowledge handshake while it is sampled. We bound
# each crossing by one core period so that the held data settles before the
# synchronised request, and drop the hold check, which has no meaning across
# asynchronous clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
