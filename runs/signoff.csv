name,figure,value
pse,bench_cycles_per_pass,2000
pse,bench_cycles_per_pass_unordered,5797
pse,cell_area_um2,8865.73
pse,core_area_um2,27147.2
pse,die_area_um2,27883.9
pse,excepted_endpoints,832
pse,exceptions,14
pse,hold_slack_ns,0.007565
pse,max_delays_ns,11
pse,period_ns,1
pse,power_mw,63.6795
pse,setup_slack_ns,0.05624
pse,synth_cells,51278
pse,timed_endpoints,45704
pse,wire_length_um,437180
