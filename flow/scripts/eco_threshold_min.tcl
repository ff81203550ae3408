# Release 1.1: THRESHOLD_MIN as a functional ECO on release 1.0.1's final database.
# The cones of the new and changed registers come from the patched netlist
# (flow/scripts/eco_cones.py); every existing cell stays where it is.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/report_util.tcl
source $::env(FLOW_DIR)/scripts/scan_util.tcl

set start_odb [report_setting TMIN_INPUT_ODB]
set patch_file [report_setting TMIN_PATCH]
set chains_in [report_setting TMIN_CHAINS_IN]
set chains_out [report_setting TMIN_CHAINS_OUT]
set placed_odb [report_setting TMIN_PLACED_ODB]
set routed_nets_file [report_setting TMIN_NETS]
set eco_reports [report_setting TMIN_REPORTS]
set routed_odb [report_setting TMIN_ROUTED_ODB]
foreach file [list $start_odb $patch_file $chains_in] {
  require_file $file input
}
file mkdir $eco_reports [file dirname $placed_odb]

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $start_odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(PRACH_SDC_FILE)
set db [ord::get_db]
set block [ord::get_db_block]

proc eco_log { text } {
  puts "TMIN: $text"
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Start state, for the checks at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set start_net_names [dict create]
foreach net [$block getNets] {
  dict set start_net_names [$net getName] 1
}
set fill_pattern "^([join [lmap cell $::env(FILL_CELLS) { string map {* .*} $cell }] |])$"

# Fill out for the legalizer; it comes back where no new cell sits. The global
# router's state is taken before any edit, so that a full route keeps the
# guides of the nets that the ECO does not touch.
set fills {}
foreach inst [$block getInsts] {
  if { [regexp $fill_pattern [[$inst getMaster] getName]] } {
    lappend fills [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# 1. New cells and nets from the patch
set patch [open $patch_file]
set lines [split [read $patch] "\n"]
close $patch
set new_cells [dict create]
set new_registers {}
set changed_registers {}
set clock_siblings [dict create]
set connections {}
proc eco_name { name } {
  return "tmin[string trim $name _]"
}
# The database escapes the brackets of register names
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}
foreach line $lines {
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  set kind [lindex $line 0]
  switch $kind {
    register {
      lassign $line - action name master
      if { $action == "add" } {
        set twin [scan_twin $db [$db findMaster $master]]
        set inst [odb::dbInst_create $block $twin [db_name $name]]
        dict set new_cells $name $inst
        lappend new_registers $inst
      } else {
        set inst [$block findInst [db_name $name]]
        if { $inst == "NULL" } {
          error "TMIN: changed register $name is not in the database"
        }
        lappend changed_registers $inst
      }
    }
    clock {
      dict set clock_siblings [lindex $line 1] [lrange $line 2 end]
    }
    cell {
      lassign $line - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] [eco_name $name]]
      dict set new_cells $name $inst
    }
    pin {
      lappend connections [lrange $line 1 end]
    }
    default {
      error "TMIN: unreadable patch line: $line"
    }
  }
}
set new_names [dict create]
dict for {name inst} $new_cells {
  dict set new_names [$inst getName] 1
}
eco_log "[dict size $new_cells] cells created, [llength $new_registers] of them registers; [llength $changed_registers] registers change"

# Output nets of the new cells
proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc source_net { source } {
  global block new_cells
  switch [lindex $source 0] {
    net {
      set inst [dict get $new_cells [lindex $source 1]]
      return [output_net $inst [lindex $source 2]]
    }
    register {
      set name [lindex $source 1]
      if { [dict exists $new_cells $name] } {
        set inst [dict get $new_cells $name]
      } else {
        set inst [$block findInst [db_name $name]]
      }
      if { $inst == "NULL" } {
        error "TMIN: $name is not in the database"
      }
      return [output_net $inst [lindex $source 2]]
    }
    kept {
      # a gate of the start database, named as in release 1.0.1's netlist,
      # whose numbers the patched netlist reuses for other gates
      set name [lindex $source 1]
      set inst [$block findInst [db_name $name]]
      if { $inst == "NULL" } {
        error "TMIN: $name is not in the database"
      }
      return [output_net $inst [lindex $source 2]]
    }
    port {
      set bterm [$block findBTerm [lindex $source 1]]
      return [$bterm getNet]
    }
    default {
      error "TMIN: no source for $source"
    }
  }
}

# 2. Connections; a changed register's pin leaves its old net. A register,
# gate or port that feeds three or more new pins does so through a buffer of
# its own: on run 14 the copied compares hung 11 to 21 loads on single flops
# and on an INVx1 of release 1.0.1, whose slew then reached 244 ps.
set tap_loads [report_setting TMIN_TAP_LOADS 3]
set loads_of [dict create]
foreach connection $connections {
  set source [lrange $connection 2 end]
  if { [lindex $source 0] in {register kept port} } {
    dict incr loads_of $source
  }
}
set tap_master [$db findMaster BUFx4_ASAP7_75t_L]
set taps [dict create]
set touched_nets [dict create]
dict for {source count} $loads_of {
  if { $count < $tap_loads } {
    continue
  }
  set name "tap[dict size $taps]"
  set tap [odb::dbInst_create $block $tap_master "tmin_$name"]
  set input [source_net $source]
  [$tap findITerm A] connect $input
  dict set touched_nets [$input getName] 1
  dict set new_cells $name $tap
  dict set new_names [$tap getName] 1
  dict set taps $source [output_net $tap Y]
}
eco_log "[dict size $taps] buffers for sources with $tap_loads or more new loads"

foreach connection $connections {
  lassign $connection name pin
  set source [lrange $connection 2 end]
  if { [dict exists $new_cells $name] } {
    set inst [dict get $new_cells $name]
  } else {
    set inst [$block findInst [db_name $name]]
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    $iterm disconnect
    dict set touched_nets [$old getName] 1
  }
  if { [dict exists $taps $source] } {
    set net [dict get $taps $source]
  } else {
    set net [source_net $source]
  }
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}

# 3. Sweep the logic left without loads
proc is_sweepable { inst } {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || [scan_is_flop $master] } {
    return 0
  }
  return [expr { ![regexp {^(ICG|TAP|FILL|DECAP|TIE)} [$master getName]] }]
}
set swept {}
set queue [dict keys $touched_nets]
while { [llength $queue] > 0 } {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 || $driver == "" } {
    continue
  }
  set inst [$driver getInst]
  if { ![is_sweepable $inst] || [dict exists $new_names [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if { $input != "NULL" && [$iterm getIoType] == "INPUT" && [$input getSigType] ni {POWER GROUND} } {
      lappend queue [$input getName]
      dict set touched_nets [$input getName] 1
    }
  }
  lappend swept [$inst getName]
  dict unset touched_nets $name
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
eco_log "[llength $swept] cells swept"

# 4. Placement: each new cell starts at the mean place of the cells that it
# connects to, new cells taking the estimates of the round before
proc neighbours { inst } {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ni {SIGNAL} } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] != $inst } {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}
# Halfway, each new register moves beside the nearest register that shares its
# clock source in the patched netlist, whose leaf net it will take, and stays there.
proc nearest_sibling { name place } {
  global block clock_siblings
  set best ""
  foreach sibling [dict get $clock_siblings $name] {
    set other [$block findInst [db_name $sibling]]
    if { $other == "NULL" } {
      continue
    }
    set gap [distance $place [location $other]]
    if { $best == "" || $gap < $best_gap } {
      set best $other
      set best_gap $gap
    }
  }
  if { $best == "" } {
    error "TMIN: no clock sibling of $name in the database"
  }
  return $best
}
set estimate [dict create]
set clock_choice [dict create]
for { set round 0 } { $round < 30 } { incr round } {
  if { $round == 15 } {
    dict for {name siblings} $clock_siblings {
      set inst [dict get $new_cells $name]
      set sibling [nearest_sibling $name [dict get $estimate [$inst getName]]]
      dict set clock_choice $name $sibling
      dict set estimate [$inst getName] [location $sibling]
    }
  }
  dict for {name inst} $new_cells {
    if { [dict exists $clock_choice $name] } {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      set other_name [$other getName]
      if { [$other isPlaced] && ![dict exists $estimate $other_name] } {
        lassign [location $other] x y
      } elseif { [dict exists $estimate $other_name] } {
        lassign [dict get $estimate $other_name] x y
      } else {
        continue
      }
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
    if { $count > 0 } {
      dict set estimate [$inst getName] [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}
dict for {name inst} $new_cells {
  if { ![dict exists $estimate [$inst getName]] } {
    error "TMIN: $name connects to no placed cell"
  }
  lassign [dict get $estimate [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}

# Only cells that the ECO adds are legalized; the rest is locked meanwhile
proc legalize_new {} {
  global block start_cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $start_cells $name] || [$inst isFixed] } {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 2]
  }
}
legalize_new
check_placement -verbose
set moved 0
dict for {name inst} $new_cells {
  lassign [dict get $estimate [$inst getName]] x y
  set moved [expr { max($moved, [distance [location $inst] [list $x $y]]) }]
}
eco_log [format "new cells legalized, at most %.1f um from their start" [expr { $moved / 1000.0 }]]

# 5. Clock: each new register hangs on the leaf net of the nearest register
# that shares its clock source in the patched netlist
dict for {name sibling} $clock_choice {
  set inst [dict get $new_cells $name]
  set net [[$sibling findITerm CLK] getNet]
  [$inst findITerm CLK] connect $net
  dict set touched_nets [$net getName] 1
  eco_log [format "%s clocked from %s (beside %s, %.1f um)" $name [$net getName] [$sibling getName] \
    [expr { [distance [location $inst] [location $sibling]] / 1000.0 }]]
}

# 6. Scan: scan enable from the nearest scan flop, and the new flops of each
# domain stitched in at the chain link nearest to them
set chain_header {}
set chains [dict create]
set handle [open $chains_in]
foreach line [split [read $handle] "\n"] {
  if { [string index $line 0] == "#" } {
    lappend chain_header $line
  } elseif { $line != "" } {
    lassign [regexp -all -inline {\S+} $line] chain order name clock
    dict lappend chains $chain [list $name $clock]
  }
}
close $handle

set scan_flops {}
foreach inst [$block getInsts] {
  if { [scan_is_scan_flop [$inst getMaster]] && ![dict exists $new_names [$inst getName]] } {
    lappend scan_flops $inst
  }
}
foreach inst $new_registers {
  set best ""
  foreach other $scan_flops {
    set gap [distance [location $inst] [location $other]]
    if { $best == "" || $gap < $best_gap } {
      set best $other
      set best_gap $gap
    }
  }
  set net [[$best findITerm SE] getNet]
  [$inst findITerm SE] connect $net
  dict set touched_nets [$net getName] 1
}

set domains [dict create]
foreach inst $new_registers {
  dict lappend domains [scan_clock_root $inst] $inst
}
# flops of release 1.0.1 whose scan input now comes from a new flop
set chain_ends {}
dict for {clock flops} $domains {
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [location $inst] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set center [list [expr { $sum_x / [llength $flops] }] [expr { $sum_y / [llength $flops] }]]
  set best ""
  dict for {chain members} $chains {
    if { [lindex $members 0 1] != $clock } {
      continue
    }
    for { set index 1 } { $index < [llength $members] } { incr index } {
      set next [$block findInst [lindex $members $index 0]]
      set gap [distance [location $next] $center]
      if { $best == "" || $gap < $best_gap } {
        set best [list $chain $index]
        set best_gap $gap
      }
    }
  }
  if { $best == "" } {
    error "TMIN: no scan chain of clock $clock"
  }
  lassign $best chain index
  set members [dict get $chains $chain]
  set previous [$block findInst [lindex $members [expr { $index - 1 }] 0]]
  set next [$block findInst [lindex $members $index 0]]

  # nearest neighbour order from the flop before the link
  set order {}
  set here [location $previous]
  set left $flops
  while { [llength $left] > 0 } {
    set pick 0
    for { set i 1 } { $i < [llength $left] } { incr i } {
      if { [distance [location [lindex $left $i]] $here] < [distance [location [lindex $left $pick]] $here] } {
        set pick $i
      }
    }
    set inst [lindex $left $pick]
    lappend order $inst
    set here [location $inst]
    set left [lreplace $left $pick $pick]
  }

  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [[lindex $order 0] findITerm SI] connect $link
  dict set touched_nets [$link getName] 1
  for { set i 1 } { $i < [llength $order] } { incr i } {
    set net [output_net [lindex $order [expr { $i - 1 }]] QN]
    [[lindex $order $i] findITerm SI] connect $net
    dict set touched_nets [$net getName] 1
  }
  set net [output_net [lindex $order end] QN]
  [$next findITerm SI] connect $net
  dict set touched_nets [$net getName] 1
  lappend chain_ends $next
  set inserted [lmap inst $order { list [$inst getName] $clock }]
  dict set chains $chain [concat [lrange $members 0 [expr { $index - 1 }]] $inserted [lrange $members $index end]]
  eco_log "[llength $order] $clock flops stitched into chain $chain between [$previous getName] and [$next getName]"
}

set handle [open $chains_out w]
puts $handle [join $chain_header "\n"]
puts $handle "# THRESHOLD_MIN flops stitched in by flow/scripts/eco_threshold_min.tcl"
dict for {chain members} $chains {
  set order 0
  foreach member $members {
    lassign $member name clock
    puts $handle "$chain $order $name $clock"
    incr order
  }
}
close $handle

global_connect

# 7. Timing repair of the new logic alone: every cell of the start database
# is dont_touch, so only new cells are sized and new buffers added
estimate_parasitics -placement
set start_insts {}
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    $inst setDoNotTouch 1
    lappend start_insts $inst
  }
}
set start_nets {}
foreach net [$block getNets] {
  if { [dict exists $start_net_names [$net getName]] } {
    $net setDoNotTouch 1
    lappend start_nets $net
  }
}
set before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin [report_setting TMIN_SETUP_MARGIN_PS 60] -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
report_worst_slack -min
foreach inst $start_insts {
  $inst setDoNotTouch 0
}
foreach net $start_nets {
  $net setDoNotTouch 0
}
eco_log "timing repair added [expr { [llength [$block getInsts]] - $before }] cells"

# Hold at the new flops' data and scan inputs, which repair_timing cannot
# reach without moving pins of dont_touch cells: up to four buffers in front
# of each pin until it holds a margin. The captured copies sit behind the
# capture gate, so a scan link from one of them to an applied copy missed
# hold by 19 ps on run 14. That link held at least 10 ps on placement
# estimates of the same cells and clock leaves, so the estimates read hold
# 29 ps or more too well there: the margin is 35 ps.
set hold_margin [report_setting TMIN_HOLD_MARGIN_PS 35]
set hold_buffers 0
set hold_pins {}
foreach inst $new_registers {
  lappend hold_pins [list $inst D] [list $inst SI]
}
# The link out of each stitched segment ends on a flop of release 1.0.1: on
# the first try of run 15 it missed hold at FF by 13.6 ps there
foreach inst $chain_ends {
  lappend hold_pins [list $inst SI]
}
foreach hold_pin $hold_pins {
  lassign $hold_pin inst pin_name
  set pin [get_pins [$inst getName]/$pin_name]
  for { set count 0 } { $count < 4 && [get_property $pin slack_min] < $hold_margin } { incr count } {
    lassign [location $inst] x y
    set micron [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -location [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]] \
      -buffer_name tmin_hold$hold_buffers -net_name tmin_hold_net$hold_buffers
    # insert_buffer may add a suffix to the names given, so the buffer is
    # found as the new driver of the flop's pin
    set hold_net [[$inst findITerm $pin_name] getNet]
    set buffer [[$hold_net getFirstOutput] getInst]
    if { [[$buffer getMaster] getName] ne "BUFx2_ASAP7_75t_L" } {
      error "eco_threshold_min: no hold buffer in front of [$inst getName]/$pin_name"
    }
    dict set touched_nets [$hold_net getName] 1
    dict set touched_nets [[[$buffer findITerm A] getNet] getName] 1
    incr hold_buffers
    estimate_parasitics -placement
  }
}
eco_log "$hold_buffers hold buffers in front of new flops and chain links out of them"
legalize_new
check_placement -verbose

# Fill back where it fits; every cell is one row high, so new cells are looked
# up by row
set taken [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set fills_out {}
foreach fill $fills {
  lassign $fill name master_name location orient
  set master [$db findMaster $master_name]
  lassign $location x0 y0
  set x1 [expr { $x0 + [$master getWidth] }]
  set clear 1
  if { [dict exists $taken $y0] } {
    foreach span [dict get $taken $y0] {
      lassign $span bx0 bx1
      if { $x0 < $bx1 && $bx0 < $x1 } {
        set clear 0
        break
      }
    }
  }
  if { !$clear } {
    lappend fills_out $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
}
eco_log "[llength $fills_out] fill cells taken out under new cells"


# 8. Timing of the touched paths on placement estimates
estimate_parasitics -placement
set report [open $eco_reports/tmin_placed_timing.rpt w]
foreach inst [concat $new_registers $changed_registers $chain_ends] {
  foreach pin_name {D SI} {
    set pin [get_pins [$inst getName]/$pin_name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $report [format "%-50s %-2s setup %8.1f hold %8.1f" [$inst getName] $pin_name $setup $hold]
  }
}
close $report
report_checks -path_delay max -through [get_pins -of_objects [get_cells [lmap inst [dict values $new_cells] { $inst getName }]]] \
  -group_path_count 5 -format full_clock_expanded > $eco_reports/tmin_placed_paths.rpt

# 9. Nets to route: every net that gained or lost a pin; their old wires go
set routed {}
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed $name
}
set handle [open $routed_nets_file w]
puts $handle [join $routed "\n"]
close $handle

# Figures for the sign-off goals
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] } {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location
  if { $location != [$inst getLocation] } {
    incr moved
  }
}
set removed [expr { [dict size $start_cells] + $added - [llength [$block getInsts]] }]
eco_log "cells: $added added, $removed removed ([llength $swept] swept, [llength $fills_out] fill), $moved moved"
eco_log "[llength $routed] nets to route"
set handle [open $eco_reports/tmin_changes.txt w]
puts $handle "# generated by flow/scripts/eco_threshold_min.tcl"
foreach name $swept {
  puts $handle "swept $name"
}
foreach name $fills_out {
  puts $handle "fill_out $name"
}
close $handle
orfs_write_db $placed_odb

# 10. Every signal and clock net routed again from its guides; the route of
# the touched nets alone with every other wire held is not clean on this
# database (run 14)
source $::env(FLOW_DIR)/scripts/eco_route_util.tcl
eco_route_everything $eco_reports tmin_route
orfs_write_db $routed_odb
