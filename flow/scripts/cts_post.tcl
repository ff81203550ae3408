# After the tree: macro clock pins back on the register tree, the tree
# balanced, then timing with the tree and repair
source $::env(FLOW_DIR)/scripts/clock_macro_pins.tcl
if { [info exists ::env(CLOCK_GATE_ROOT_DISTANCE_UM)] && $::env(CLOCK_GATE_ROOT_DISTANCE_UM) > 0 } {
  source $::env(FLOW_DIR)/scripts/clock_gate_place.tcl
}

set ::clock_tree_built 1
read_sdc $::env(PRACH_SDC_FILE)
source $::env(FLOW_DIR)/scripts/clock_balance.tcl
detailed_placement

# The SDC propagates the real clocks once the tree is built, and takes the
# port budgets from the balanced tree's mean arrival.
read_sdc $::env(PRACH_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
