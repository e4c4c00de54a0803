name,figure,value
oeq,bench_update_cycles,137351
oeq,cell_area_um2,8187.38
oeq,core_area_um2,46770.7
oeq,die_area_um2,46770.7
oeq,excepted_endpoints,15547
oeq,exceptions,19
oeq,hold_slack_ns,0.002035
oeq,max_delays_ns,15.0996
oeq,period_ns,0.941176
oeq,power_mw,102.807
oeq,setup_slack_ns,0.032054
oeq,synth_cells,50131
oeq,timed_endpoints,49918
oeq,wire_length_um,429520
