name,figure,value
nleq,bench_cycles_per_symbol_x100,200
nleq,cell_area_um2,467551
nleq,core_area_um2,4.81114e+06
nleq,die_area_um2,4.91048e+06
nleq,excepted_endpoints,1056
nleq,exceptions,12
nleq,hold_slack_ns,0.05593
nleq,max_delays_ns,77.7358
nleq,period_ns,12.5786
nleq,power_mw,87.708
nleq,setup_slack_ns,0.764247
nleq,synth_cells,35885
nleq,timed_endpoints,19973
nleq,wire_length_um,3.2868e+06
nleq_c10,bench_cycles_per_symbol_x100,200
nleq_c10,cell_area_um2,601957
nleq_c10,core_area_um2,5.84807e+06
nleq_c10,die_area_um2,5.95746e+06
nleq_c10,excepted_endpoints,1112
nleq_c10,exceptions,12
nleq_c10,hold_slack_ns,0.065563
nleq_c10,max_delays_ns,76.3636
nleq_c10,period_ns,12.1212
nleq_c10,power_mw,112.48
nleq_c10,setup_slack_ns,0.401069
nleq_c10,synth_cells,43715
nleq_c10,timed_endpoints,23378
nleq_c10,wire_length_um,4.46676e+06
nleq_eco,bench_cycles_per_symbol_x100,200
nleq_eco,cell_area_um2,467552
nleq_eco,core_area_um2,4.81114e+06
nleq_eco,die_area_um2,4.91048e+06
nleq_eco,excepted_endpoints,1056
nleq_eco,exceptions,12
nleq_eco,hold_slack_ns,0.055931
nleq_eco,max_delays_ns,76.3636
nleq_eco,period_ns,12.1212
nleq_eco,power_mw,89.1985
nleq_eco,setup_slack_ns,0.320547
nleq_eco,synth_cells,35885
nleq_eco,timed_endpoints,19973
nleq_eco,wire_length_um,3.2868e+06
nleq_f90,bench_cycles_per_symbol_x100,200
nleq_f90,cell_area_um2,497412
nleq_f90,core_area_um2,4.81114e+06
nleq_f90,die_area_um2,4.91048e+06
nleq_f90,excepted_endpoints,1078
nleq_f90,exceptions,12
nleq_f90,hold_slack_ns,0.071755
nleq_f90,max_delays_ns,73.3333
nleq_f90,period_ns,11.1111
nleq_f90,power_mw,94.1386
nleq_f90,setup_slack_ns,0.478884
nleq_f90,synth_cells,38304
nleq_f90,timed_endpoints,19792
nleq_f90,wire_length_um,3.30371e+06
