name,figure,value
spc,bench_latency_cycles,267
spc,bench_line_cycles,257
spc,cell_area_um2,377719
spc,core_area_um2,3.03634e+06
spc,die_area_um2,3.10045e+06
spc,excepted_endpoints,24
spc,exceptions,5
spc,hold_slack_ns,0.111555
spc,max_delays_ns,6
spc,period_ns,12
spc,power_mw,129.57
spc,setup_slack_ns,0.556135
spc,synth_cells,25270
spc,timed_endpoints,33192
spc,wire_length_um,1.60568e+06
spc_short,bench_latency_cycles,267
spc_short,bench_line_cycles,257
spc_short,cell_area_um2,393066
spc_short,core_area_um2,2.91155e+06
spc_short,die_area_um2,2.97451e+06
spc_short,excepted_endpoints,24
spc_short,exceptions,5
spc_short,hold_slack_ns,0.103906
spc_short,max_delays_ns,6
spc_short,period_ns,12
spc_short,power_mw,131.473
spc_short,setup_slack_ns,0.63085
spc_short,synth_cells,25270
spc_short,timed_endpoints,33192
spc_short,wire_length_um,1.74016e+06
