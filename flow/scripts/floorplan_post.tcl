# After the floorplan: one level of clock gating, then the scan swap
source $::env(FLOW_DIR)/scripts/clock_gate_flatten.tcl
source $::env(FLOW_DIR)/scripts/scan_swap.tcl
