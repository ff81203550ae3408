# Hang each macro clock pin on the nearest ungated leaf net of the register tree,
# then time with the tree and repair.
source $::env(FLOW_DIR)/scripts/scan_util.tcl
set block [ord::get_db_block]

# leaf nets: driven by a buffer or inverter and loading flop clock pins
set leaves {}
foreach net [$block getNets] {
  set driver [scan_net_driver $net]
  if { $driver == "" || [string match "*dbBTerm*" $driver] } {
    continue
  }
  if { ![scan_is_repeater [[$driver getInst] getMaster]] } {
    continue
  }
  set sink ""
  foreach iterm [$net getITerms] {
    if { [scan_is_flop [[$iterm getInst] getMaster]] && [[$iterm getMTerm] getName] == "CLK" } {
      set sink [$iterm getInst]
      break
    }
  }
  if { $sink == "" } {
    continue
  }
  set source [scan_trace_back [scan_input_iterm [$driver getInst]]]
  if { $source == "" || ![string match "*dbBTerm*" $source] } {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $x $y $net [$source getName]]
}

foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set root [[scan_net_driver [$block findNet $net_name]] getName]
  set box [$iterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y net port
    if { $port != $root } {
      continue
    }
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 921 "no leaf net of $root for $inst_name/$pin_name"
  }
  $iterm connect $best
  puts [format "Clock tree: %s/%s on %s, %.1f um from its driver" $inst_name $pin_name \
    [$best getName] [expr { double($best_distance) / [$block getDbUnitsPerMicron] }]]
}

# timing with the built tree
set ::clock_tree_built 1
read_sdc $::env(PRACH_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
