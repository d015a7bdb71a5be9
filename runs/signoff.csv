name,figure,value
pse,bench_cycles_per_pass,2000
pse,bench_cycles_per_pass_unordered,5797
pse,cell_area_um2,8888.8
pse,core_area_um2,27147.2
pse,die_area_um2,27883.9
pse,excepted_endpoints,832
pse,exceptions,14
pse,hold_slack_ns,0.008993
pse,max_delays_ns,11
pse,period_ns,1
pse,power_mw,48.6259
pse,setup_slack_ns,0.137227
pse,synth_cells,51896
pse,timed_endpoints,45796
pse,wire_length_um,421426
pse-1100,bench_cycles_per_pass,2000
pse-1100,bench_cycles_per_pass_unordered,5797
pse-1100,cell_area_um2,8888.8
pse-1100,core_area_um2,27147.2
pse-1100,die_area_um2,27883.9
pse-1100,excepted_endpoints,832
pse-1100,exceptions,14
pse-1100,hold_slack_ns,0.008993
pse-1100,max_delays_ns,10.909
pse-1100,period_ns,0.909
pse-1100,power_mw,51.5587
pse-1100,setup_slack_ns,0.046227
pse-1100,synth_cells,51896
pse-1100,timed_endpoints,45796
pse-1100,wire_length_um,421426
pse-eco,bench_cycles_per_pass,2000
pse-eco,bench_cycles_per_pass_unordered,5797
pse-eco,cell_area_um2,8860.06
pse-eco,core_area_um2,27147.2
pse-eco,die_area_um2,27883.9
pse-eco,excepted_endpoints,832
pse-eco,exceptions,14
pse-eco,hold_slack_ns,0.009665
pse-eco,max_delays_ns,11
pse-eco,period_ns,1
pse-eco,power_mw,48.6915
pse-eco,setup_slack_ns,0.137747
pse-eco,synth_cells,51717
pse-eco,timed_endpoints,45724
pse-eco,wire_length_um,445807
pse-eco-1100,bench_cycles_per_pass,2000
pse-eco-1100,bench_cycles_per_pass_unordered,5797
pse-eco-1100,cell_area_um2,8860.06
pse-eco-1100,core_area_um2,27147.2
pse-eco-1100,die_area_um2,27883.9
pse-eco-1100,excepted_endpoints,832
pse-eco-1100,exceptions,14
pse-eco-1100,hold_slack_ns,0.009665
pse-eco-1100,max_delays_ns,10.909
pse-eco-1100,period_ns,0.909
pse-eco-1100,power_mw,51.6294
pse-eco-1100,setup_slack_ns,0.046747
pse-eco-1100,synth_cells,51717
pse-eco-1100,timed_endpoints,45724
pse-eco-1100,wire_length_um,445807
