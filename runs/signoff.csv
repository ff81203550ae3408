name,figure,value
prach,bench_occasion_cycles,147904
prach,cell_area_um2,9094.27
prach,core_area_um2,31614.1
prach,die_area_um2,33189.2
prach,excepted_endpoints,348
prach,exceptions,16
prach,hold_slack_ns,0.000224
prach,max_delays_ns,0.941
prach,period_ns,0.941
prach,power_mw,84.0896
prach,setup_slack_ns,0.002539
prach,synth_cells,50928
prach,timed_endpoints,39804
prach,wire_length_um,301254
