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
    set feed [[scan_input_iterm [$driver getInst]] getNet]
    lappend leaves [list $x $y $net [clock_source $net] $feed]
  }
}

# With CLOCK_MACRO_BUFFER set, each macro gets a buffer of its own at its clock
# pins, fed from the net one level above the nearest leaf.  The pins are 25 fF
# each, and on a leaf net they slowed every flop of that leaf.
if { [info exists ::env(CLOCK_MACRO_BUFFER)] && $::env(CLOCK_MACRO_BUFFER) != "" } {
  set buffer_master [[ord::get_db] findMaster $::env(CLOCK_MACRO_BUFFER)]
  set by_inst [dict create]
  foreach entry $::macro_clock_pins {
    dict lappend by_inst [lindex $entry 0] $entry
  }
  dict for {inst_name entries} $by_inst {
    set inst [$block findInst $inst_name]
    set source [clock_source [$block findNet [lindex $entries 0 2]]]
    set pin_x 0
    set pin_y 0
    foreach entry $entries {
      set box [[$inst findITerm [lindex $entry 1]] getBBox]
      set pin_x [expr { $pin_x + ([$box xMin] + [$box xMax]) / 2 }]
      set pin_y [expr { $pin_y + ([$box yMin] + [$box yMax]) / 2 }]
    }
    set pin_x [expr { $pin_x / [llength $entries] }]
    set pin_y [expr { $pin_y / [llength $entries] }]
    set feed ""
    set best_distance ""
    foreach leaf $leaves {
      lassign $leaf x y net leaf_source leaf_feed
      if { $leaf_source != $source } {
        continue
      }
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best_distance == "" || $distance < $best_distance } {
        set feed $leaf_feed
        set best_distance $distance
      }
    }
    if { $feed == "" } {
      continue
    }
    set name "clkmacro_[string map {. _} $inst_name]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set buffered [odb::dbNet_create $block "${name}_net"]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    foreach entry $entries {
      [$inst findITerm [lindex $entry 1]] connect $buffered
      puts [format "Clock tree: %s/%s from %s on its own buffer, fed from %s, %.1f um from the nearest leaf" \
        $inst_name [lindex $entry 1] $source [$feed getName] [expr { double($best_distance) / [$block getDbUnitsPerMicron] }]]
    }
  }
  set unbuffered {}
  foreach entry $::macro_clock_pins {
    if { [[[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]] getNet] == "NULL" } {
      lappend unbuffered $entry
    }
  }
  set ::macro_clock_pins $unbuffered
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
