# Dump of die, macros, cells by unit and pins, read by layout_picture.py
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    set unit macro
  } elseif { [string match TAPCELL* [$master getName]] } {
    set unit tap
  } else {
    set unit [lindex [split [$inst getName] "./"] 0]
  }
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
