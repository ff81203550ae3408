# flow/scripts/pins.tcl on a block that has only the ports of a pin file
# usage: PIN_PLACEMENT_FILE=... openroad -exit flow/scripts/pins_test.tcl
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip prach]
set file [open $::env(PIN_PLACEMENT_FILE)]
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  set name [lindex $line 0]
  odb::dbBTerm_create [odb::dbNet_create $block $name] $name
}
close $file
source [file join [file dirname [info script]] pins.tcl]
