# Macro clock pins leave their nets for the tree build, so that the tree builder
# makes no separate macro tree; cts_post.tcl hangs them on the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set lib_pin [lindex [get_lib_pins [$master getName]/[[$iterm getMTerm] getName]] 0]
    if { $lib_pin == "" || ![get_property $lib_pin is_clock] } {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins held back"

if { [info exists ::env(CLOCK_GATE_SPLIT_SINKS)] && $::env(CLOCK_GATE_SPLIT_SINKS) > 0 } {
  source $::env(FLOW_DIR)/scripts/clock_gate_split.tcl
}
