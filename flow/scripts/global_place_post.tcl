# The detailed placer takes a partial blockage for a full one and cannot move cells
# out of a long RAM channel, so the density caps go once global placement is done.
set block [ord::get_db_block]
set count 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr count
}
puts "Placement: $count density caps removed before legalization"

# Spares join the scan chains, so they come first.
source $::env(FLOW_DIR)/scripts/spare_cells.tcl
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
