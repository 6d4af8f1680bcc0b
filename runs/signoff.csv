name,figure,value
spc,bench_latency_cycles,267
spc,bench_line_cycles,257
spc,cell_area_um2,391932
spc,core_area_um2,3.00948e+06
spc,die_area_um2,3.05776e+06
spc,excepted_endpoints,24
spc,exceptions,5
spc,hold_slack_ns,0.114001
spc,max_delays_ns,6
spc,period_ns,12
spc,power_mw,113.368
spc,setup_slack_ns,0.775232
spc,synth_cells,24564
spc,timed_endpoints,33346
spc,wire_length_um,1.72274e+06
spc_short,bench_latency_cycles,267
spc_short,bench_line_cycles,257
spc_short,cell_area_um2,387996
spc_short,core_area_um2,2.89169e+06
spc_short,die_area_um2,2.93947e+06
spc_short,excepted_endpoints,24
spc_short,exceptions,5
spc_short,hold_slack_ns,0.044939
spc_short,max_delays_ns,6
spc_short,period_ns,12
spc_short,power_mw,113.535
spc_short,setup_slack_ns,0.249537
spc_short,synth_cells,24564
spc_short,timed_endpoints,33346
spc_short,wire_length_um,1.73521e+06
