name,figure,value
nleq,bench_cycles_per_symbol_x100,200
nleq,cell_area_um2,471507
nleq,core_area_um2,4.81114e+06
nleq,die_area_um2,4.91048e+06
nleq,excepted_endpoints,1056
nleq,exceptions,12
nleq,hold_slack_ns,0.056819
nleq,max_delays_ns,77.7358
nleq,period_ns,12.5786
nleq,power_mw,86.8619
nleq,setup_slack_ns,0.773104
nleq,synth_cells,35885
nleq,timed_endpoints,19475
nleq,wire_length_um,3.27769e+06
nleq_c10,bench_cycles_per_symbol_x100,200
nleq_c10,cell_area_um2,616814
nleq_c10,core_area_um2,5.84807e+06
nleq_c10,die_area_um2,5.95746e+06
nleq_c10,excepted_endpoints,1082
nleq_c10,exceptions,12
nleq_c10,hold_slack_ns,0.028024
nleq_c10,max_delays_ns,76.3636
nleq_c10,period_ns,12.1212
nleq_c10,power_mw,111.891
nleq_c10,setup_slack_ns,0.518695
nleq_c10,synth_cells,45697
nleq_c10,timed_endpoints,22830
nleq_c10,wire_length_um,4.50548e+06
nleq_eco,bench_cycles_per_symbol_x100,200
nleq_eco,cell_area_um2,471508
nleq_eco,core_area_um2,4.81114e+06
nleq_eco,die_area_um2,4.91048e+06
nleq_eco,excepted_endpoints,1056
nleq_eco,exceptions,12
nleq_eco,hold_slack_ns,0.05683
nleq_eco,max_delays_ns,76.3636
nleq_eco,period_ns,12.1212
nleq_eco,power_mw,88.3203
nleq_eco,setup_slack_ns,0.329404
nleq_eco,synth_cells,35885
nleq_eco,timed_endpoints,19475
nleq_eco,wire_length_um,3.27769e+06
nleq_f90,bench_cycles_per_symbol_x100,200
nleq_f90,cell_area_um2,510666
nleq_f90,core_area_um2,4.81114e+06
nleq_f90,die_area_um2,4.91048e+06
nleq_f90,excepted_endpoints,1078
nleq_f90,exceptions,12
nleq_f90,hold_slack_ns,0.079054
nleq_f90,max_delays_ns,73.3333
nleq_f90,period_ns,11.1111
nleq_f90,power_mw,95.1011
nleq_f90,setup_slack_ns,0.500862
nleq_f90,synth_cells,40448
nleq_f90,timed_endpoints,19792
nleq_f90,wire_length_um,3.14615e+06
