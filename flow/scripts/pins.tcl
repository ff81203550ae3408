# Every pin at release 1.1's position (flow/pins/release_1_1.txt)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

set placed 0
set file [open $::env(PIN_PLACEMENT_FILE)]
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  lassign $line name layer_name x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 931 "pin file names $name, which the netlist lacks"
  }
  set layer [$tech findLayer $layer_name]
  # The kit's width rules (M4.W.3 to M7.W.3): across its routing direction a
  # shape's width is an odd multiple of the layer's minimum width.
  set min_width [$layer getWidth]
  if { [$layer getDirection] == "VERTICAL" } {
    set across [expr { round(($x1 - $x0) * $dbu) }]
  } else {
    set across [expr { round(($y1 - $y0) * $dbu) }]
  }
  if { $across % $min_width != 0 || ($across / $min_width) % 2 == 0 } {
    utl::error FLW 933 "pin $name on $layer_name is [expr { double($across) / $dbu }] um across, not an odd multiple of [expr { double($min_width) / $dbu }] um"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  # The shapes are written straight, so that none is snapped or moved again.
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer \
    [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  $bpin setPlacementStatus FIRM
  incr placed
}
close $file

set missing {}
foreach bterm [$block getBTerms] {
  if { [lsearch {POWER GROUND} [$bterm getSigType]] < 0 && [llength [$bterm getBPins]] == 0 } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 932 "no position for [llength $missing] pins: [lrange $missing 0 9]"
}
puts "Pins: $placed placed from $::env(PIN_PLACEMENT_FILE)"
