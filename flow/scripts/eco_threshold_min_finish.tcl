# Release 1.1 ECO, last step: fill in the open sites of the routed database
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/report_util.tcl

set routed_odb [report_setting TMIN_ROUTED_ODB]
set out_dir [report_setting TMIN_RESULTS_DIR]
require_file $routed_odb database

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $routed_odb
set ::clock_tree_built 1
read_sdc $::env(PRACH_SDC_FILE)
set block [ord::get_db_block]

# Sites that swept cells and split fill cells left open
set before [llength [$block getInsts]]
filler_placement -prefix TMIN_FILL_ $::env(FILL_CELLS)
puts "TMIN: [expr { [llength [$block getInsts]] - $before }] fill cells placed in open sites"
global_connect
check_placement
if { ![design_is_routed] } {
  error "TMIN: the design has unrouted nets"
}

orfs_write_db $out_dir/6_1_fill.odb
write_sdc -no_timestamp $out_dir/6_1_fill.sdc
