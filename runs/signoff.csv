name,figure,value
nleq,bench_cycles_per_symbol_x100,200
nleq,cell_area_um2,472823
nleq,core_area_um2,4.81114e+06
nleq,die_area_um2,4.91048e+06
nleq,excepted_endpoints,1054
nleq,exceptions,12
nleq,hold_slack_ns,0.05972
nleq,max_delays_ns,77.7358
nleq,period_ns,12.5786
nleq,power_mw,86.6581
nleq,setup_slack_ns,0.738158
nleq,synth_cells,36093
nleq,timed_endpoints,19474
nleq,wire_length_um,3.23143e+06
nleq_c10,bench_cycles_per_symbol_x100,200
nleq_c10,cell_area_um2,604121
nleq_c10,core_area_um2,5.84807e+06
nleq_c10,die_area_um2,5.95746e+06
nleq_c10,excepted_endpoints,1082
nleq_c10,exceptions,12
nleq_c10,hold_slack_ns,0.048137
nleq_c10,max_delays_ns,76.3636
nleq_c10,period_ns,12.1212
nleq_c10,power_mw,110.634
nleq_c10,setup_slack_ns,0.523792
nleq_c10,synth_cells,44800
nleq_c10,timed_endpoints,22830
nleq_c10,wire_length_um,4.53292e+06
nleq_eco,bench_cycles_per_symbol_x100,200
nleq_eco,cell_area_um2,472827
nleq_eco,core_area_um2,4.81114e+06
nleq_eco,die_area_um2,4.91048e+06
nleq_eco,excepted_endpoints,1054
nleq_eco,exceptions,12
nleq_eco,hold_slack_ns,0.059718
nleq_eco,max_delays_ns,76.3636
nleq_eco,period_ns,12.1212
nleq_eco,power_mw,88.109
nleq_eco,setup_slack_ns,0.318799
nleq_eco,synth_cells,36093
nleq_eco,timed_endpoints,19474
nleq_eco,wire_length_um,3.23143e+06
nleq_f90,bench_cycles_per_symbol_x100,200
nleq_f90,cell_area_um2,504113
nleq_f90,core_area_um2,4.81114e+06
nleq_f90,die_area_um2,4.91048e+06
nleq_f90,excepted_endpoints,1078
nleq_f90,exceptions,12
nleq_f90,hold_slack_ns,0.08081
nleq_f90,max_delays_ns,73.3333
nleq_f90,period_ns,11.1111
nleq_f90,power_mw,93.9948
nleq_f90,setup_slack_ns,0.482392
nleq_f90,synth_cells,40501
nleq_f90,timed_endpoints,19792
nleq_f90,wire_length_um,3.0968e+06
