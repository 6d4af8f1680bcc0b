name,figure,value
spc,bench_latency_cycles,267
spc,bench_line_cycles,257
spc,cell_area_um2,381925
spc,core_area_um2,3.00948e+06
spc,die_area_um2,3.05776e+06
spc,excepted_endpoints,24
spc,exceptions,5
spc,hold_slack_ns,0.114964
spc,max_delays_ns,6
spc,period_ns,12
spc,power_mw,129.482
spc,setup_slack_ns,0.22164
spc,synth_cells,25270
spc,timed_endpoints,33192
spc,wire_length_um,1.67298e+06
spc_eco,bench_latency_cycles,267
spc_eco,bench_line_cycles,257
spc_eco,cell_area_um2,381925
spc_eco,core_area_um2,3.00948e+06
spc_eco,die_area_um2,3.05776e+06
spc_eco,excepted_endpoints,24
spc_eco,exceptions,5
spc_eco,hold_slack_ns,0.114965
spc_eco,max_delays_ns,6
spc_eco,period_ns,12
spc_eco,power_mw,129.489
spc_eco,setup_slack_ns,0.22164
spc_eco,synth_cells,25134
spc_eco,timed_endpoints,33192
spc_eco,wire_length_um,1.67719e+06
spc_short,bench_latency_cycles,267
spc_short,bench_line_cycles,257
spc_short,cell_area_um2,384484
spc_short,core_area_um2,2.89169e+06
spc_short,die_area_um2,2.93947e+06
spc_short,excepted_endpoints,24
spc_short,exceptions,5
spc_short,hold_slack_ns,0.05764
spc_short,max_delays_ns,6
spc_short,period_ns,12
spc_short,power_mw,130.495
spc_short,setup_slack_ns,0.346803
spc_short,synth_cells,25270
spc_short,timed_endpoints,33192
spc_short,wire_length_um,1.65467e+06
spc_short_eco,bench_latency_cycles,267
spc_short_eco,bench_line_cycles,257
spc_short_eco,cell_area_um2,384484
spc_short_eco,core_area_um2,2.89169e+06
spc_short_eco,die_area_um2,2.93947e+06
spc_short_eco,excepted_endpoints,24
spc_short_eco,exceptions,5
spc_short_eco,hold_slack_ns,0.052711
spc_short_eco,max_delays_ns,6
spc_short_eco,period_ns,12
spc_short_eco,power_mw,130.498
spc_short_eco,setup_slack_ns,0.346803
spc_short_eco,synth_cells,25134
spc_short_eco,timed_endpoints,33192
spc_short_eco,wire_length_um,1.65866e+06
