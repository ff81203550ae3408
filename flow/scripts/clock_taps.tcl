# Clock gates and macros taken from early tree nets, after the tree build
#
# The tree builder hangs every clock gate on a leaf of its gate tree, which it
# clusters over up to 168 um, and clock_macro_pins.tcl puts the macro pins
# (25 fF each) on flop leaves.  Either way a long, loaded leaf wire comes
# before the gate or the macro.  We move each gate's CLK pin, and each macro's
# clock pins behind a buffer of their own, onto the tree net of the same
# source that reaches them first.  clock_balance.tcl pads them back to the
# target where they are then early.
source $::env(FLOW_DIR)/scripts/scan_util.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Estimated stub delay per um of wire to a tap, in ps.  A tap is looked for
# within the distance below.  A tree net takes at most two new taps: with six,
# the loaded upper levels of the register tree made every flop below them later.
set ::tap_delay_per_um 1.0
set ::tap_distance_max 60.0
set ::tap_count_max 2

proc tap_source { net } {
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

proc tap_pin_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc tap_arrival { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

# Tree nets driven by a buffer: pin points with their arrivals, and source
proc tap_candidates { block } {
  set candidates {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" && ![string match "clknet*" [$net getName]] } {
      continue
    }
    set driver [scan_net_driver $net]
    if { $driver == "" || [string match "*dbBTerm*" $driver]
         || ![scan_is_repeater [[$driver getInst] getMaster]] } {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [concat [tap_pin_xy $iterm] [tap_arrival $iterm]]
    }
    lappend candidates [list $net $points [tap_source $net]]
  }
  return $candidates
}

# The candidate that reaches a point first, or "" when none is near
proc tap_best { candidates source x y } {
  set best ""
  set best_cost ""
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach candidate $candidates {
    lassign $candidate net points net_source
    if { $net_source != $source } {
      continue
    }
    if { [dict exists $::tap_counts [$net getName]]
         && [dict get $::tap_counts [$net getName]] >= $::tap_count_max } {
      continue
    }
    set cost ""
    foreach point $points {
      lassign $point point_x point_y arrival
      set distance [expr { double(abs($point_x - $x) + abs($point_y - $y)) / $units }]
      if { $distance > $::tap_distance_max } {
        continue
      }
      set point_cost [expr { $arrival + $::tap_delay_per_um * $distance }]
      if { $cost == "" || $point_cost < $cost } {
        set cost $point_cost
      }
    }
    if { $cost == "" } {
      continue
    }
    if { $best_cost == "" || $cost < $best_cost } {
      set best $net
      set best_cost $cost
    }
  }
  return [list $best $best_cost]
}

# Clock gates at x4
# Synthesis maps every gate to ICGx1, which took up to 90 ps from CLK to a
# leaf of 32 flops.  ICG* is kept from the resizer, so the gates are sized here.
set resized 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match "ICG*" $master_name] && $master_name != "ICGx4_ASAP7_75t_L" } {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells ICGx4_ASAP7_75t_L] 0]
    incr resized
  }
}
puts "Clock taps: $resized clock gates sized to ICGx4"

# mean arrival at the flop and macro pins behind a clock gate
proc tap_gate_mean { inst } {
  set sum 0.0
  set count 0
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
      set master [[$iterm getInst] getMaster]
      if { [$master getType] != "BLOCK" && [scan_is_repeater $master] } {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } else {
        set sum [expr { $sum + [tap_arrival $iterm] }]
        incr count
      }
    }
  }
  return [expr { $count ? $sum / $count : 0.0 }]
}

# Clock gates, the latest flops first, so that they get the best nets
estimate_parasitics -placement
set candidates [tap_candidates $block]
set ::tap_counts [dict create]
set gates {}
foreach inst [$block getInsts] {
  if { [string match "ICG*" [[$inst getMaster] getName]] } {
    set clock_pin [$inst findITerm CLK]
    if { [$clock_pin getNet] != "NULL" } {
      lappend gates [list $clock_pin [tap_arrival $clock_pin] [tap_gate_mean $inst]]
    }
  }
}
set moved 0
foreach entry [lsort -real -decreasing -index 2 $gates] {
  lassign $entry clock_pin arrival
  set net [$clock_pin getNet]
  lassign [tap_pin_xy $clock_pin] x y
  lassign [tap_best $candidates [tap_source $net] $x $y] best cost
  if { $best == "" || $best == $net || $cost >= $arrival } {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  dict incr ::tap_counts [$best getName]
  incr moved
}
puts "Clock taps: $moved of [llength $gates] clock gates moved to an earlier tree net"

# Tree buffers left without loads
set swept 1
set removed_buffers 0
while { $swept } {
  set swept 0
  foreach inst [$block getInsts] {
    if { ![string match "clkbuf*" [$inst getName]] } {
      continue
    }
    set buffered [[$inst findITerm Y] getNet]
    if { $buffered != "NULL" && [llength [$buffered getITerms]] > 1 } {
      continue
    }
    odb::dbInst_destroy $inst
    if { $buffered != "NULL" } {
      odb::dbNet_destroy $buffered
    }
    incr removed_buffers
    set swept 1
  }
}
puts "Clock taps: $removed_buffers tree buffers without loads removed"

estimate_parasitics -placement
set candidates [tap_candidates $block]

# Macro clock pins: one buffer per macro and net, at its pins
set macro_groups [dict create]
foreach inst [$block getInsts] {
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
    if { $lib_pin != "" && [get_property $lib_pin is_clock] } {
      dict lappend macro_groups [list [$inst getName] [$net getName]] $iterm
    }
  }
}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
dict for {key pins} $macro_groups {
  lassign $key inst_name net_name
  set net [$block findNet $net_name]
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [tap_pin_xy $iterm] pin_x pin_y
    set x [expr { $x + $pin_x / [llength $pins] }]
    set y [expr { $y + $pin_y / [llength $pins] }]
  }
  lassign [tap_best $candidates [tap_source $net] $x $y] best cost
  set note [format "%.1f ps estimated" [expr { $cost == "" ? 0.0 : $cost }]]
  if { $best == "" } {
    set best $net
    set note "no earlier net near"
  }
  set name "clktap_[regsub -all {[^A-Za-z0-9_]} $inst_name _]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set tap_net [odb::dbNet_create $block "${name}_net"]
  $tap_net setSigType CLOCK
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $tap_net
  }
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $tap_net
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  dict incr ::tap_counts [$best getName]
  puts "Clock taps: $inst_name from [$best getName] ($note)"
}
global_connect
estimate_parasitics -placement
