name,figure,value
jade,bench_estimate_interval_cycles,4445
jade,bench_matrix_cycles,8811
jade,bench_pivot_turnaround_cycles,3
jade,cell_area_um2,19240.2
jade,core_area_um2,28030.6
jade,die_area_um2,28773.8
jade,die_aspect_ratio,1.49981
jade,excepted_endpoints,11956
jade,exceptions,17
jade,hold_slack_ns,0.007655
jade,max_delays_ns,6.428
jade,period_ns,0.952
jade,power_mw,104.48
jade,setup_slack_ns,0.027103
jade,synth_cells,109174
jade,timed_endpoints,87106
jade,wire_length_um,718768
jade_1100,bench_estimate_interval_cycles,4445
jade_1100,bench_matrix_cycles,8811
jade_1100,bench_pivot_turnaround_cycles,3
jade_1100,cell_area_um2,19222.8
jade_1100,core_area_um2,28030.6
jade_1100,die_area_um2,28773.8
jade_1100,die_aspect_ratio,1.49981
jade_1100,estimate_interval_ns,4040.51
jade_1100,excepted_endpoints,11956
jade_1100,exceptions,17
jade_1100,hold_slack_ns,0.009248
jade_1100,matrix_ns,8009.2
jade_1100,max_delays_ns,7.3155
jade_1100,period_ns,0.909
jade_1100,power_mw,107.917
jade_1100,setup_slack_ns,0.027275
jade_1100,synth_cells,110927
jade_1100,timed_endpoints,86778
jade_1100,wire_length_um,730496
jade_eco1,bench_estimate_interval_cycles,4445
jade_eco1,bench_matrix_cycles,8811
jade_eco1,bench_pivot_turnaround_cycles,3
jade_eco1,cell_area_um2,19240.2
jade_eco1,core_area_um2,28030.6
jade_eco1,die_area_um2,28773.8
jade_eco1,die_aspect_ratio,1.49981
jade_eco1,excepted_endpoints,11962
jade_eco1,exceptions,17
jade_eco1,hold_slack_ns,0.007793
jade_eco1,max_delays_ns,6.428
jade_eco1,period_ns,0.952
jade_eco1,power_mw,104.48
jade_eco1,setup_slack_ns,0.027103
jade_eco1,synth_cells,109100
jade_eco1,timed_endpoints,87112
jade_eco1,wire_length_um,719258
jade_lp,bench_estimate_interval_cycles,4445
jade_lp,bench_matrix_cycles,8811
jade_lp,bench_pivot_turnaround_cycles,3
jade_lp,cell_area_um2,19219.3
jade_lp,core_area_um2,28030.6
jade_lp,die_area_um2,28773.8
jade_lp,die_aspect_ratio,1.49981
jade_lp,excepted_endpoints,11966
jade_lp,exceptions,17
jade_lp,hold_slack_ns,0.008786
jade_lp,max_delays_ns,6.428
jade_lp,period_ns,0.952
jade_lp,power_mw,72.999
jade_lp,setup_slack_ns,0.020754
jade_lp,synth_cells,109252
jade_lp,timed_endpoints,87206
jade_lp,wire_length_um,733456
