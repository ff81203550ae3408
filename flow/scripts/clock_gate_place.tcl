# Clock gates beside the first buffer of their subtree
# The tree builder puts that buffer in the middle of the subtree, which can lie
# far from a gate copy placed at its region's centroid, and an ICGx1 driving
# that wire was the slowest stage of the tree (54 ps from CLK to GCLK over
# 28 um).  The gate moves instead of the buffer, because its clock pin is driven
# by a tree buffer; detailed_placement legalizes it after the balance.
source $::env(FLOW_DIR)/scripts/scan_util.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set gate_distance [expr { $::env(CLOCK_GATE_ROOT_DISTANCE_UM) * $units }]

set moved 0
foreach inst [$block getInsts] {
  if { ![string match "ICG*" [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net == "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 || ![scan_is_repeater [[[lindex $loads 0] getInst] getMaster]] } {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
  lassign [[lindex $loads 0] getAvgXY] found buffer_x buffer_y
  set distance [expr { abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y) }]
  if { $distance <= $gate_distance } {
    continue
  }
  lassign [$buffer getLocation] x y
  $inst setLocation [expr { $x - [[$inst getMaster] getWidth] }] $y
  $inst setPlacementStatus PLACED
  incr moved
  puts [format "Clock gate: %s moved %.1f um to %s" [$inst getName] [expr { double($distance) / $units }] [$buffer getName]]
}
puts "Clock gate: $moved gates moved beside their root buffer"
