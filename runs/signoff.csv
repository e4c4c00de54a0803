name,figure,value
oeq,bench_update_cycles,137351
oeq,cell_area_um2,8130.68
oeq,core_area_um2,46770.7
oeq,die_area_um2,46770.7
oeq,excepted_endpoints,16789
oeq,exceptions,20
oeq,hold_slack_ns,0.002461
oeq,max_delays_ns,15.9584
oeq,period_ns,0.941176
oeq,power_mw,101.962
oeq,setup_slack_ns,0.031624
oeq,synth_cells,50070
oeq,timed_endpoints,49839
oeq,wire_length_um,426820
