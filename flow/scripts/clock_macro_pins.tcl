# Hang each macro clock pin on the nearest leaf net of the register tree that
# comes from the same source (the clock port or a clock gate).
source $::env(FLOW_DIR)/scripts/scan_util.tcl
set block [ord::get_db_block]

# the clock port or gate output behind a net, through buffers and inverters
proc clock_source { net } {
  set driver [scan_net_driver $net]
  while { $driver != "" && ![string match "*dbBTerm*" $driver]
          && [scan_is_repeater [[$driver getInst] getMaster]] } {
    set driver [scan_trace_back [scan_input_iterm [$driver getInst]]]
  }
  if { $driver == "" } {
    return ""
  }
  if { [string match "*dbBTerm*" $driver] } {
    return [$driver getName]
  }
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# leaf nets: driven by a buffer or inverter and loading flop clock pins
set leaves {}
foreach net [$block getNets] {
  set driver [scan_net_driver $net]
  if { $driver == "" || [string match "*dbBTerm*" $driver]
       || ![scan_is_repeater [[$driver getInst] getMaster]] } {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if { [scan_is_flop [[$iterm getInst] getMaster]] && [[$iterm getMTerm] getName] == "CLK" } {
      incr flops
    }
  }
  if { $flops > 0 } {
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $x $y $net [clock_source $net]]
  }
}

foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set original [$block findNet $net_name]
  set source [clock_source $original]
  set box [$iterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best $original
  set best_distance ""
  foreach leaf $leaves {
    lassign $leaf x y net leaf_source
    if { $leaf_source != $source } {
      continue
    }
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best_distance == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  # A source with no buffered leaf keeps the pin on its own net.
  $iterm connect $best
  set note ""
  if { $best_distance != "" } {
    set note [format ", %.1f um from its driver" [expr { double($best_distance) / [$block getDbUnitsPerMicron] }]]
  }
  puts "Clock tree: $inst_name/$pin_name from $source on [$best getName]$note"
}
