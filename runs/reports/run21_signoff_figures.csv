# Figures that signoff run --record wrote into runs/signoff.csv of run 21's clone (408f46b); runs/signoff.csv keeps the signed-off release's figures
prach,cell_area_um2,9171.75
prach,excepted_endpoints,380
prach,hold_slack_ns,-0.007296
prach,power_mw,83.928
prach,setup_slack_ns,-0.019045
prach,synth_cells,51211
prach,timed_endpoints,40034
prach,wire_length_um,309489
