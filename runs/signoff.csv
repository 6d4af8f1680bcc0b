name,figure,value
spc,bench_latency_cycles,267
spc,bench_line_cycles,257
spc,cell_area_um2,378568
spc,core_area_um2,3.00948e+06
spc,die_area_um2,3.05776e+06
spc,excepted_endpoints,24
spc,exceptions,5
spc,hold_slack_ns,0.114365
spc,max_delays_ns,6
spc,period_ns,12
spc,power_mw,112.073
spc,setup_slack_ns,0.2675
spc,synth_cells,25030
spc,timed_endpoints,33354
spc,wire_length_um,1.62716e+06
spc_short,bench_latency_cycles,267
spc_short,bench_line_cycles,257
spc_short,cell_area_um2,389536
spc_short,core_area_um2,2.89169e+06
spc_short,die_area_um2,2.93947e+06
spc_short,excepted_endpoints,24
spc_short,exceptions,5
spc_short,hold_slack_ns,0.115971
spc_short,max_delays_ns,6
spc_short,period_ns,12
spc_short,power_mw,114.146
spc_short,setup_slack_ns,0.273214
spc_short,synth_cells,25030
spc_short,timed_endpoints,33354
spc_short,wire_length_um,1.71026e+06
