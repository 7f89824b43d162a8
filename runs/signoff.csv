name,figure,value
nleq,bench_cycles_per_symbol_x100,200
nleq,cell_area_um2,474211
nleq,core_area_um2,4.81114e+06
nleq,die_area_um2,4.91048e+06
nleq,excepted_endpoints,1382
nleq,exceptions,12
nleq,hold_slack_ns,0.09412
nleq,max_delays_ns,77.7358
nleq,period_ns,12.5786
nleq,power_mw,118.18
nleq,setup_slack_ns,0.550822
nleq,synth_cells,36361
nleq,timed_endpoints,19318
nleq,wire_length_um,3.29154e+06
