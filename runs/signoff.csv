name,figure,value
oeq,bench_update_cycles,137351
oeq,cell_area_um2,8181.45
oeq,core_area_um2,46770.7
oeq,die_area_um2,46770.7
oeq,excepted_endpoints,11344
oeq,exceptions,19
oeq,hold_slack_ns,0.003985
oeq,max_delays_ns,15.0996
oeq,period_ns,0.941176
oeq,power_mw,102.629
oeq,setup_slack_ns,0.029721
oeq,synth_cells,50124
oeq,timed_endpoints,49921
oeq,wire_length_um,426007
