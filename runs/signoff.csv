name,figure,value
nleq,bench_cycles_per_symbol_x100,200
nleq,cell_area_um2,472823
nleq,core_area_um2,4.81114e+06
nleq,die_area_um2,4.91048e+06
nleq,excepted_endpoints,1062
nleq,exceptions,12
nleq,hold_slack_ns,0.061697
nleq,max_delays_ns,77.7358
nleq,period_ns,12.5786
nleq,power_mw,86.6567
nleq,setup_slack_ns,0.738339
nleq,synth_cells,36104
nleq,timed_endpoints,19470
nleq,wire_length_um,3.23276e+06
nleq_eco,bench_cycles_per_symbol_x100,200
nleq_eco,cell_area_um2,472827
nleq_eco,core_area_um2,4.81114e+06
nleq_eco,die_area_um2,4.91048e+06
nleq_eco,excepted_endpoints,1062
nleq_eco,exceptions,12
nleq_eco,hold_slack_ns,0.061697
nleq_eco,max_delays_ns,76.3636
nleq_eco,period_ns,12.1212
nleq_eco,power_mw,88.1076
nleq_eco,setup_slack_ns,0.319011
nleq_eco,synth_cells,36104
nleq_eco,timed_endpoints,19470
nleq_eco,wire_length_um,3.23275e+06
