# Release 1.1 ECO, second pass: setup and hold repair judged on the routed and
# extracted database, then every net routed again from its guides.
# Setup: the ECO's new gates are sized and swapped in Vt, every other cell is
# dont_touch. Hold: buffers, placed in fill sites; no existing cell moves.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/report_util.tcl

set repair_in [report_setting TMIN_REPAIR_INPUT_ODB]
set repair_spef [report_setting TMIN_REPAIR_INPUT_SPEF]
set repair_out [report_setting TMIN_REPAIR_OUTPUT_ODB]
set start_odb [report_setting TMIN_START_ODB]
set setup_margin [report_setting TMIN_REPAIR_SETUP_MARGIN_PS 5]
set hold_margin [report_setting TMIN_REPAIR_HOLD_MARGIN_PS 5]
foreach file [list $repair_in $repair_spef $start_odb] {
  require_file $file input
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Names of release 1.0.1's cells, which setup repair leaves alone
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_odb
set start_names [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start_names [$inst getName] 1
}
odb::dbDatabase_destroy $start_db

read_db $repair_in
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $repair_spef
}
set ::clock_tree_built 1
read_sdc $::env(PRACH_SDC_FILE)
set block [ord::get_db_block]

set present [dict create]
foreach inst [$block getInsts] {
  dict set present [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getWidth]]
}
remove_fillers
# The resizer tells the global router of each swap, which crashes in
# addDirtyNet unless the router's state is loaded first
source $::env(FASTROUTE_TCL)
global_route -start_incremental
puts "TMIN: before repair, worst setup [format %.1f [expr { [sta::worst_slack_cmd max] * 1e12 }]] ps,\
  worst hold [format %.1f [expr { [sta::worst_slack_cmd min] * 1e12 }]] ps"

# Setup, on the new gates
set held {}
foreach inst [$block getInsts] {
  if { [dict exists $start_names [$inst getName]] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -verbose
foreach inst $held {
  $inst setDoNotTouch 0
}

# Hold, by buffers; one pass leaves some endpoints (RSZ-0064), so it repeats
# while it still adds cells
for { set round 1 } { $round <= 4 } { incr round } {
  set before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $hold_margin -verbose
  set added [expr { [llength [$block getInsts]] - $before }]
  puts "TMIN: hold repair round $round added $added cells"
  if { $added == 0 } {
    break
  }
}

# Only the buffers just added and the new gates that grew are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $present $name] || [$inst isFixed] } {
    continue
  }
  lassign [dict get $present $name] status width
  if { $width != [[$inst getMaster] getWidth] } {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus [lindex [dict get $present [$inst getName]] 0]
}
check_placement -verbose
global_connect
puts "TMIN: after repair (parasitics of the last route), worst setup\
  [format %.1f [expr { [sta::worst_slack_cmd max] * 1e12 }]] ps, worst hold\
  [format %.1f [expr { [sta::worst_slack_cmd min] * 1e12 }]] ps"
source $::env(FLOW_DIR)/scripts/eco_route_util.tcl
eco_route_everything [report_setting TMIN_REPORTS] tmin_repair_route
orfs_write_db $repair_out
