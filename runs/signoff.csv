name,figure,value
prach,bench_occasion_cycles,147904
prach,cell_area_um2,9208.19
prach,core_area_um2,31614.1
prach,die_area_um2,33189.2
prach,excepted_endpoints,348
prach,exceptions,16
prach,hold_slack_ns,-0.00927
prach,max_delays_ns,0.941
prach,period_ns,0.941
prach,power_mw,83.8053
prach,setup_slack_ns,0.008006
prach,synth_cells,50928
prach,timed_endpoints,39782
prach,wire_length_um,303151
