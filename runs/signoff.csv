name,figure,value
oeq,bench_update_cycles,137351
oeq,cell_area_um2,8512.2
oeq,core_area_um2,46770.7
oeq,die_area_um2,46770.7
oeq,excepted_endpoints,16789
oeq,exceptions,20
oeq,hold_slack_ns,0.004901
oeq,max_delays_ns,15.8506
oeq,period_ns,0.833333
oeq,setup_slack_ns,0.021255
oeq,synth_cells,50070
oeq,timed_endpoints,49839
oeq,wire_length_um,438842
