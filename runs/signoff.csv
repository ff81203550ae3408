name,figure,value
prach,bench_occasion_cycles,147904
prach,cell_area_um2,9192.34
prach,core_area_um2,31614.1
prach,die_area_um2,33189.2
prach,excepted_endpoints,380
prach,exceptions,16
prach,hold_slack_ns,0.000477
prach,max_delays_ns,0.941
prach,period_ns,0.941
prach,power_mw,83.9325
prach,setup_slack_ns,0.00279
prach,synth_cells,51211
prach,timed_endpoints,40034
prach,wire_length_um,309926
prach_eco,bench_occasion_cycles,147904
prach_eco,cell_area_um2,9145.71
prach_eco,core_area_um2,31614.1
prach_eco,die_area_um2,33189.2
prach_eco,excepted_endpoints,380
prach_eco,exceptions,16
prach_eco,hold_slack_ns,0.00231
prach_eco,max_delays_ns,0.941
prach_eco,period_ns,0.941
prach_eco,power_mw,84.11
prach_eco,setup_slack_ns,1.9e-05
prach_eco,synth_cells,51091
prach_eco,timed_endpoints,39932
prach_eco,wire_length_um,306344
