name,figure,value
oeq,bench_update_cycles,137351
oeq,cell_area_um2,8621.93
oeq,core_area_um2,46770.7
oeq,die_area_um2,46770.7
oeq,excepted_endpoints,15178
oeq,exceptions,18
oeq,hold_slack_ns,-0.004179
oeq,max_delays_ns,15.9584
oeq,period_ns,0.941176
oeq,power_mw,100.882
oeq,setup_slack_ns,-0.015142
oeq,synth_cells,50146
oeq,timed_endpoints,49251
oeq,wire_length_um,471769
