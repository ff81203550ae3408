# Clock tree balance after the tree builder.  Its own latency balancing pads the
# branches ahead of the clock gates from a delay model that misjudges the gated
# subtrees, which left flops between 149 and 454 ps.  We take those delay
# buffers out, then time the tree and pad each early leaf group (the flop and
# macro clock pins of one leaf net) with buffers right in front of its pins,
# until every group lies near the latest one.
source $::env(FLOW_DIR)/scripts/scan_util.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# a flop or macro clock pin
proc balance_is_sink { iterm } {
  set master [[$iterm getInst] getMaster]
  if { [$master getType] == "BLOCK" } {
    set lib_pin [lindex [get_lib_pins [$master getName]/[[$iterm getMTerm] getName]] 0]
    return [expr { $lib_pin != "" && [get_property $lib_pin is_clock] }]
  }
  return [expr { [scan_is_flop $master] && [[$iterm getMTerm] getName] == "CLK" }]
}

proc balance_pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# every net of the tree with its sink pins
proc balance_leaf_groups { block } {
  set groups {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" && ![string match "clknet*" [$net getName]] } {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [balance_is_sink $iterm] } {
        lappend sinks $iterm
      }
    }
    if { [llength $sinks] > 0 } {
      lappend groups [list $net $sinks]
    }
  }
  return $groups
}

# the clock port at the root of a net
proc balance_root { net } {
  while { 1 } {
    set driver [scan_net_driver $net]
    if { $driver == "" } {
      return ""
    }
    if { [string match "*dbBTerm*" $driver] } {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
}

proc balance_mean_arrival { sinks } {
  set sum 0.0
  foreach iterm $sinks {
    set sum [expr { $sum + [get_property [get_pins [balance_pin_name $iterm]] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $sinks] }]
}

# The tree builder's delay buffers
set removed 0
foreach inst [$block getInsts] {
  if { ![string match "delaybuf_*" [$inst getName]] } {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output_net getITerms] {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
  incr removed
}
puts "Clock balance: $removed delay buffers of the tree builder removed"

# Pad the early groups: first in front of each clock gate, for the mean of the
# flops behind it, then in front of the flop pins of each leaf net that is
# still early.
proc balance_gate_groups { block } {
  set groups {}
  foreach inst [$block getInsts] {
    if { ![string match "ICG*" [[$inst getMaster] getName]] } {
      continue
    }
    set sinks {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while { [llength $nets] > 0 } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if { $net == "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [balance_is_sink $iterm] } {
          lappend sinks $iterm
        } elseif { [scan_is_repeater [[$iterm getInst] getMaster]] } {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    if { [llength $sinks] > 0 } {
      lappend groups [list [[$inst findITerm CLK] getNet] [list [$inst findITerm CLK]] $sinks]
    }
  }
  return $groups
}

proc balance_pad { block net pins cell name } {
  set units [$block getDbUnitsPerMicron]
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr { $x + $pin_x }]
    set y [expr { $y + $pin_y }]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set padded [odb::dbNet_create $block "${name}_net"]
  $padded setSigType CLOCK
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $padded
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $padded
  $buffer setLocation [expr { $x / [llength $pins] }] [expr { $y / [llength $pins] }]
  $buffer setPlacementStatus PLACED
}

proc balance_measure { groups } {
  set means {}
  set roots {}
  foreach group $groups {
    lappend means [balance_mean_arrival [lindex $group 2]]
    lappend roots [balance_root [lindex $group 0]]
  }
  return [list $means $roots]
}

# the latest group mean of each clock
proc balance_targets { groups } {
  set targets [dict create]
  lassign [balance_measure $groups] means roots
  foreach mean $means root $roots {
    if { ![dict exists $targets $root] || $mean > [dict get $targets $root] } {
      dict set targets $root $mean
    }
  }
  return $targets
}

# groups: {net pins sinks}.  A group is padded while it is early against its
# clock's target by at least the threshold, which sits a little above the
# pad's own delay, so that no pad moves a group past the target.
proc balance_round { block groups targets threshold cell prefix } {
  lassign [balance_measure $groups] means roots
  set inserted 0
  set earliest ""
  foreach group $groups mean $means root $roots {
    if { ![dict exists $targets $root] } {
      continue
    }
    set early [expr { [dict get $targets $root] - $mean }]
    if { $earliest == "" || $early > $earliest } {
      set earliest $early
    }
    if { $early >= $threshold } {
      lassign $group net pins
      balance_pad $block $net $pins $cell "${prefix}_$inserted"
      incr inserted
    }
  }
  puts [format "Clock balance: %s, %d groups, earliest %.1f ps before target, %d padded" \
    $prefix [llength $groups] $earliest $inserted]
  return $inserted
}

proc balance_leaf_triples { block } {
  set groups {}
  foreach group [balance_leaf_groups $block] {
    lappend groups [list [lindex $group 0] [lindex $group 1] [lindex $group 1]]
  }
  return $groups
}

# Targets: the latest clock gate's flops, or for a clock without gates its
# latest leaf net
estimate_parasitics -placement
set targets [balance_targets [balance_leaf_triples $block]]
dict for {root target} [balance_targets [balance_gate_groups $block]] {
  dict set targets $root $target
}
# Floor under a clock's target.  The report registers sit on padded leaves a
# little below the target, and a faster tree launches them earlier at FF; their
# outputs are held against the spine clock at 350 ps, and the hold delay that
# this asks for must still fit into their setup at SS.
if { [info exists ::env(CLOCK_BALANCE_FLOOR)] } {
  foreach floor $::env(CLOCK_BALANCE_FLOOR) {
    lassign [split $floor :] root minimum
    if { [dict exists $targets $root] && [dict get $targets $root] < $minimum } {
      puts [format "Clock balance: target %s %.1f ps raised to its floor" $root [dict get $targets $root]]
      dict set targets $root $minimum
    }
  }
}
dict for {root target} $targets {
  puts [format "Clock balance: target %s %.1f ps" $root $target]
}

set padded 0
for { set round 1 } { $round <= 16 } { incr round } {
  set inserted [balance_round $block [balance_gate_groups $block] $targets 30.0 \
    BUFx4_ASAP7_75t_L clkpad_gate_$round]
  incr padded $inserted
  estimate_parasitics -placement
  if { $inserted == 0 } {
    break
  }
}
for { set round 1 } { $round <= 12 } { incr round } {
  set inserted [balance_round $block [balance_leaf_triples $block] $targets 30.0 \
    BUFx12f_ASAP7_75t_L clkpad_leaf_$round]
  incr padded $inserted
  estimate_parasitics -placement
  if { $inserted == 0 } {
    break
  }
}
global_connect
puts "Clock balance: $padded pad buffers"
