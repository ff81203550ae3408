# ECO on the routed database: clock sink slew and the last hold misses.
#
# Reads 6_final.odb and its extracted SPEF, and writes 6_1_fill.odb and
# 6_1_fill.sdc of the ECO variant, from which the flow's final report and GDS
# steps run again.  Steps:
#   1. Clock leaf nets whose worst sink slew at the slow corner exceeds
#      ECO_CLOCK_SLEW_PS are split in two along their longer side: the driver
#      is cloned onto the same input net, each half of the sinks gets one of the
#      two drivers, and each driver moves to the middle of its half.
#   1b. The balance pad ahead of the clock gate nearest to each clock pin
#      later than ECO_CLOCK_LATENCY_PS at the slow corner is removed, in up to
#      ECO_PAD_ROUNDS rounds.
#   2. Setup repair with a 5 ps margin, then hold repair on both corners with
#      a 5 ps margin (repair_timing).
#   2b. An output still short of that hold margin gets a buffer on its worst
#      hold path, one a round, in front of the pin nearest the port whose
#      setup keeps room for one.
#   3. Only new and moved cells are legalized; every other cell is locked.
#   4. Global routing runs incrementally for the changed nets, and every
#      signal and clock net is routed again from its guides (ECO_ROUTE=all;
#      ECO_ROUTE=changed tries the changed nets alone first).  Fill goes back in.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/report_util.tcl

set eco_in [report_setting ECO_INPUT_ODB]
set eco_spef [report_setting ECO_INPUT_SPEF]
set eco_out_dir [report_setting ECO_RESULTS_DIR]
set eco_reports [report_setting ECO_REPORTS_DIR]
# The slowest leaves are wire-dominated, so their slew at SS is about their
# slew at TT, where sign-off's limit is 60 ps: run 26's base had two leaf nets
# at 62.3 and 62.0 ps at SS that the ECO's route left at 65.3 ps at TT.
set slew_limit [report_setting ECO_CLOCK_SLEW_PS 55]
# Hold margin on extracted parasitics: on run 6 the worst output read within
# 0.4 ps of sign-off here, so the flow's 10 ps (for global-route estimates)
# only added buffers, 569 of them for 46 misses.
set hold_margin [report_setting ECO_HOLD_MARGIN_PS 5]
require_file $eco_in database
require_file $eco_spef SPEF
file mkdir $eco_out_dir $eco_reports

# Design, extracted parasitics for both corners, constraints with the tree built
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_in
# The repairs below keep to the cells that the flow uses (run 18's ECO put
# 226 HB delay cells in, one of which cost 53 ps of setup once routed).
set_dont_use $::env(DONT_USE_CELLS)
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}
set ::clock_tree_built 1
read_sdc $::env(PRACH_SDC_FILE)
set block [ord::get_db_block]

proc eco_log { text } {
  puts "ECO: $text"
}

# Clock sinks: flop clock pins and the macros' clock pins
proc clock_sinks { block } {
  set sinks [all_registers -edge_triggered -clock_pins]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "BLOCK" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set lib_pin [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]]
      if { [llength $lib_pin] >= 1 && [get_property [lindex $lib_pin 0] is_clock] } {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

# Worst sink slew (ps, over corners) of each clock net that exceeds the limit
proc slow_clock_nets { block limit } {
  set worst [dict create]
  foreach pin [clock_sinks $block] {
    set slew [get_property $pin slew_max]
    if { $slew <= $limit } {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set name [$net getName]
    if { ![dict exists $worst $name] || [dict get $worst $name] < $slew } {
      dict set worst $name $slew
    }
  }
  return $worst
}

proc iterm_center { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc place_at { inst x y } {
  set master [$inst getMaster]
  set x [expr { $x - [$master getWidth] / 2 }]
  set y [expr { $y - [$master getHeight] / 2 }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set eco_insts [dict create]
set split_count 0
# Every cell's master and place before the ECO; only cells that are new, resized
# or moved by it are legalized and routed again
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set original_pins [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    dict set original_pins [$net getName] [net_pins $net]
  }
}
set before [slow_clock_nets $block $slew_limit]
eco_log "[dict size $before] clock nets with a sink slew over $slew_limit ps at the slow corner"
dict for {name slew} $before {
  eco_log [format "  %s: %.1f ps" $name $slew]
}

# Fill out, and the global router's state from the routed design
remove_fillers
global_route -start_incremental

# 1. Split the slow clock nets
dict for {name slew} $before {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend loads [concat [list $iterm] [iterm_center $iterm]]
    }
  }
  if { $driver == "" || [llength $loads] < 2 } {
    eco_log "  $name: no driver or fewer than two sinks, left as it is"
    continue
  }
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  set input ""
  foreach iterm [$driver_inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input [$iterm getNet]
      set input_pin [[$iterm getMTerm] getName]
    }
  }
  if { $input == "" || [llength [$driver_inst getITerms]] > 4 } {
    eco_log "  $name: driver [$driver_inst getName] is not a buffer, left as it is"
    continue
  }
  set xs [lsort -integer [lmap load $loads { lindex $load 1 }]]
  set ys [lsort -integer [lmap load $loads { lindex $load 2 }]]
  set axis [expr { ([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2 }]
  set loads [lsort -integer -index $axis $loads]
  set half [expr { [llength $loads] / 2 }]
  set near [lrange $loads 0 [expr { $half - 1 }]]
  set far [lrange $loads $half end]

  incr split_count
  set clone [odb::dbInst_create $block $master "eco_clkslew_$split_count"]
  set clone_net [odb::dbNet_create $block "eco_clkslew_net_$split_count"]
  $clone_net setSigType CLOCK
  if { [$net getNonDefaultRule] != "NULL" } {
    $clone_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$clone findITerm $input_pin] connect $input
  [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $clone_net
  }
  foreach group [list [list $driver_inst $near] [list $clone $far]] {
    lassign $group inst members
    set sx 0
    set sy 0
    foreach load $members {
      set sx [expr { $sx + [lindex $load 1] }]
      set sy [expr { $sy + [lindex $load 2] }]
    }
    place_at $inst [expr { $sx / [llength $members] }] [expr { $sy / [llength $members] }]
    dict set eco_insts [$inst getName] 1
  }
  eco_log "  $name: [llength $near] sinks stay on [$driver_inst getName], [llength $far] go to [$clone getName]"
}
eco_log "$split_count clock nets split"

# 1b. Balance pads above clock pins later than the insertion limit
# The tree stage pads early groups to a target on placement estimates, and
# after extraction a padded group can end above the limit (run 7: the
# u_doppler.earlier flops behind one gate pad at 353.5 ps at SS). The pad
# nearest to each such pin goes, and its loads move to its input net. The
# search starts at the limit itself, since a route of the changed nets keeps
# every other clock wire: at 340 ps, run 20's base lost 31 pads and gained 601
# hold cells for a clock that was already inside the limit (latest 348.5 ps).
set latency_limit [report_setting ECO_CLOCK_LATENCY_PS 350]
set pad_rounds [report_setting ECO_PAD_ROUNDS 3]
# A pad above a register that launches to an output stays: the outputs are
# held against the spine clock at FF, and removing the pad above the report
# registers left their hold 8.5 ps short after repair.  So does one above a
# register that captures from a data input, whose setup at SS is timed against
# the spine's late edge (m_axis_rpt_tready held +13.2 ps at 350 ps in run 18).
set launching [dict create]
foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {
  dict set launching [[sta::sta_to_db_inst $cell] getName] 1
}
set data_inputs [get_ports {s_axis_ing_tdata[*] s_axis_ing_tvalid s_axis_ing_tlast occ_strobe m_axis_rpt_tready}]
foreach cell [get_fanout -from $data_inputs -flat -endpoints_only -only_cells] {
  dict set launching [[sta::sta_to_db_inst $cell] getName] 1
}
proc clock_loads { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set output ""
      foreach other [$inst getITerms] {
        if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
          set output [$other getNet]
        }
      }
      if { $output != "" && [regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]] } {
        lappend nets $output
      } else {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}
# The gate pad nearest to each clock pin later than the limit, with the latest
# such pin below it, less the pads above registers at a data port.
# Leaf pads are passed over: each drives a leaf's flops, which would move onto
# the leaf buffer's net and raise its slew after step 1 has split the slow ones.
proc late_pads { block limit launching } {
  set pads [dict create]
  foreach pin [clock_sinks $block] {
    if { [get_property $pin arrival_max_rise] <= $limit } {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    while { $net != "NULL" } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver == "" } {
        break
      }
      set inst [$driver getInst]
      if { [string match "clkpad_gate_*" [$inst getName]] } {
        set arrival [get_property $pin arrival_max_rise]
        if { ![dict exists $pads [$inst getName]] || [dict get $pads [$inst getName]] < $arrival } {
          dict set pads [$inst getName] $arrival
        }
        break
      }
      set input ""
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} } {
          set input [$iterm getNet]
        }
      }
      if { $input == "" } {
        break
      }
      set net $input
    }
  }
  foreach name [dict keys $pads] {
    foreach load [clock_loads [[[$block findInst $name] findITerm Y] getNet]] {
      if { [dict exists $launching $load] } {
        eco_log "  pad $name kept: it clocks a register at a data port"
        dict unset pads $name
        break
      }
    }
  }
  return $pads
}
# Pads can stand two deep (a gate pad and a leaf pad, or two rounds of gate
# pads), and in run 18 removing the nearest one took the latest pins only from
# 358.5 to 354.0 ps once routed again.  The search therefore repeats on the
# new timing; the nets that lost a pad have no parasitics for their new pins
# until they are routed, so each round judges them on the optimistic side.
set pads_removed 0
set kept_pads [dict create]
for { set round 1 } { $round <= $pad_rounds } { incr round } {
  set pads [late_pads $block $latency_limit $launching]
  dict for {name latest} $pads {
    set pad [$block findInst $name]
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    eco_log [format "  round %d: pad %s removed (latest pin below it %.1f ps)" $round $name $latest]
    incr pads_removed
  }
  if { [dict size $pads] == 0 } {
    break
  }
}
set late_pins 0
set latest 0.0
foreach pin [clock_sinks $block] {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival > $latency_limit } {
    incr late_pins
  }
  set latest [expr { max($latest, $arrival) }]
}
eco_log [format "%d balance pads removed above pins later than %s ps; %d clock pins still later, latest %.1f ps" \
  $pads_removed $latency_limit $late_pins $latest]

# No repair_design here, as in run 18's ECO. A trial of the steps before the
# route on run 19's global-route database, on placement estimates, stopped with
# EST-0104 (inconsistent parasitics) once pads were removed, in repair_design
# and, without it, in repair_timing as well: the error belongs to the trial's
# estimates, and whether repair_design runs on the extracted SPEF was not
# tried. The flow's own repair_design keeps a 10% slew margin (SLEW_MARGIN in
# flow/config.mk); run 20's routed base passed sign-off's slew checks with it.

# 2. Setup with a small margin for the step from these parasitics to sign-off's,
# then hold with the flow's margin
set setup_margin [report_setting ECO_SETUP_MARGIN_PS 5]
repair_timing -setup -setup_margin $setup_margin -verbose
# One pass gives each output about one buffer and then stops (RSZ-0064), so the
# repair runs again while it still adds cells, at most four times.
# New nets have no parasitics until they are routed, so hold buffers leave
# room in setup for their wires.
set hold_setup_margin [report_setting ECO_HOLD_SETUP_MARGIN_PS 15]
# Until the route, both halves of a split clock net keep the base's parasitics
# of the whole net (the clone's half has none), so here their registers' clock
# arrives later than once routed: on run 27 a scan link launched from a split
# half read -2.0 ps of hold at FF after the route, having passed this repair.
# The registers on split nets, and those within 20 ps of hold that they launch
# into, get a hold uncertainty of ECO_SPLIT_HOLD_UNCERTAINTY_PS (func.sdc's
# 8 ps and 10 more) for the repair, which is taken off after it.
set split_uncertainty [report_setting ECO_SPLIT_HOLD_UNCERTAINTY_PS 18]
set split_nets [dict keys $before]
for { set i 1 } { $i <= $split_count } { incr i } {
  lappend split_nets "eco_clkslew_net_$i"
}
set split_pins {}
set sink_pins [clock_sinks $block]
foreach pin $sink_pins {
  if { [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] in $split_nets } {
    lappend split_pins $pin
  }
}
set held_pins {}
if { [llength $split_pins] > 0 } {
  set targets [dict create]
  foreach pin $split_pins {
    dict set targets [get_name [get_cells -of_objects $pin]] 1
  }
  foreach end [find_timing_paths -from $split_pins -path_delay min -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 20] {
    dict set targets [get_name [get_cells -of_objects [$end pin]]] 1
  }
  foreach pin $sink_pins {
    if { [dict exists $targets [get_name [get_cells -of_objects $pin]]] } {
      lappend held_pins $pin
    }
  }
  set_clock_uncertainty -hold $split_uncertainty $held_pins
}
eco_log "[llength $held_pins] clock pins on split nets or launched into from them: hold uncertainty $split_uncertainty ps in the repair"
set hold_before [llength [$block getInsts]]
for { set round 1 } { $round <= 4 } { incr round } {
  set round_before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -verbose
  set added [expr { [llength [$block getInsts]] - $round_before }]
  eco_log "hold repair round $round added $added cells"
  if { $added == 0 } {
    break
  }
}
eco_log "hold repair added [expr { [llength [$block getInsts]] - $hold_before }] cells"
if { [llength $held_pins] > 0 } {
  unset_clock_uncertainty -hold $held_pins
}

# 2b. Hold of the outputs. The repair adds no delay in front of a report
# output on this layout (run 16's and run 18's databases), so a buffer goes
# in front of the load pin nearest the port on each short output's worst hold
# path whose setup at SS has room for it, one a round.
set output_buffer [report_setting ECO_OUTPUT_BUFFER BUFx2_ASAP7_75t_L]
set output_setup_cost [report_setting ECO_OUTPUT_SETUP_COST_PS 25]
set output_rounds [report_setting ECO_OUTPUT_ROUNDS 6]

# Worst hold path to a port: its slack and pin names from start to end.  A
# search frees the path ends of the one before, so names are read first.
proc port_hold_path { port } {
  set worst_slack 1e9
  set worst_pins {}
  foreach end [find_timing_paths -path_delay min -to $port] {
    set slack [get_property $end slack]
    if { $slack < $worst_slack } {
      set worst_slack $slack
      set worst_pins [lmap point [get_property $end points] { get_full_name [get_property $point pin] }]
    }
  }
  return [list $worst_slack $worst_pins]
}

# The load pin nearest the port on the path whose setup has room for a buffer
proc hold_insert_pin { pins room } {
  for { set k [expr { [llength $pins] - 1 }] } { $k > 0 } { incr k -1 } {
    set name [lindex $pins $k]
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 } {
      set pin [get_ports $name]
    } elseif { [get_property $pin direction] != "input" } {
      continue
    }
    set setup [get_property $pin slack_max]
    if { $setup >= $room } {
      return [list $name $setup]
    }
  }
  return ""
}

set hold_ports [get_ports {s_axis_ing_tready m_axis_rpt_tdata[*] m_axis_rpt_tvalid m_axis_rpt_tlast}]
set output_added 0
for { set round 1 } { $round <= $output_rounds } { incr round } {
  set added 0
  foreach port $hold_ports {
    set name [get_full_name $port]
    lassign [port_hold_path $port] hold pins
    if { $hold >= $hold_margin } {
      continue
    }
    set spot [hold_insert_pin $pins [expr { $setup_margin + $output_setup_cost }]]
    if { $spot == "" } {
      eco_log [format "  %s: hold %.1f ps left, no pin on its path has setup room for a buffer" $name $hold]
      continue
    }
    lassign $spot load setup
    set buffer_name "eco_hold_out_${output_added}"
    if { $load == $name } {
      set net [[$block findBTerm $name] getNet]
      set driver_inst ""
      foreach iterm [$net getITerms] {
        if { [$iterm getIoType] == "OUTPUT" } {
          set driver_inst [$iterm getInst]
        }
      }
      lassign [$driver_inst getLocation] x y
      insert_buffer -buffer_cell $output_buffer -net [$net getName] -buffer_name $buffer_name \
        -net_name "${buffer_name}_net" -location [list [expr { double($x) / [$block getDbUnitsPerMicron] }] \
        [expr { double($y) / [$block getDbUnitsPerMicron] }]]
    } else {
      set load_pin [get_pins $load]
      set inst [[sta::sta_to_db_pin $load_pin] getInst]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $output_buffer -load_pins $load_pin -buffer_name $buffer_name \
        -net_name "${buffer_name}_net" -location [list [expr { double($x) / [$block getDbUnitsPerMicron] }] \
        [expr { double($y) / [$block getDbUnitsPerMicron] }]]
    }
    eco_log [format "  %s: hold %.1f ps, %s inserted before %s (setup %.1f ps there)" $name $hold $buffer_name $load $setup]
    incr added
    incr output_added
  }
  if { $added == 0 } {
    break
  }
}
foreach port $hold_ports {
  set hold [lindex [port_hold_path $port] 0]
  if { $hold < 0 } {
    eco_log [format "  %s: hold %.1f ps after the output buffers" [get_full_name $port] $hold]
  }
}
eco_log "output hold: $output_added buffers"

# 3. Legalize only what is new, resized or moved: lock the rest
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst isFixed] || [dict exists $eco_insts $name] || ![dict exists $original $name] } {
    continue
  }
  if { [lindex [dict get $original $name] 0] != [[$inst getMaster] getName] } {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst isFixed] } {
    continue
  }
  if { ![dict exists $original $name] } {
    dict set eco_insts $name 1
    continue
  }
  lassign [dict get $original $name] master location
  if { $master != [[$inst getMaster] getName] || $location != [$inst getLocation] } {
    dict set eco_insts $name 1
  }
}
check_placement -verbose

# 4. Routing.  An incremental route of the touched nets failed twice: on run 6
# it kept 6,830 violations, and on run 7 (5,010 nets: those of new and moved
# cells and of the cells beside them) it stopped on DRT-1231 at scan pins of
# untouched cells and then stayed at 1,022 violations, 542 of them on the
# double-spaced clock nets below the gates that had lost their wires only as
# neighbours.  A second try on run 7 routed every signal net again and kept
# the clock nets' wires: it ended with no violation, but the router had moved
# the kept net from the clk port to the root buffer and left the port
# unconnected (sign-off's routing and lvs: 1 open net; the clock then reached
# the registers 27 ps early).  The flow's full route of the same guides
# converged to none with every port connected, and it is the fallback below.
proc destroy_wires { nets } {
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
proc route_violations { report } {
  set count 0
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if { [string match "violation type:*" $line] } {
      incr count
    }
  }
  close $handle
  return $count
}
set all_nets {}
set changed_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  lappend all_nets $net
  set name [$net getName]
  set changed [expr { ![dict exists $original_pins $name] || [dict get $original_pins $name] != [net_pins $net] }]
  foreach iterm [$net getITerms] {
    if { [dict exists $eco_insts [[$iterm getInst] getName]] } {
      set changed 1
    }
  }
  if { $changed } {
    lappend changed_nets $net
  }
}

# ECO_ROUTE=changed routes the changed nets alone first, every other wire
# kept, and falls back to the full route after ECO_CHANGED_ITERATIONS passes
# with violations left or on an error such as DRT-1231. It did not converge
# on run 21's base: 273 nets of 137 new or moved cells left 1,015 violations
# after the first pass and 790 after the second, 254 of them M1 and 513 M2
# spacing that the second pass did not touch, and the third stopped on
# DRT-1231 at two scan enable pins of untouched flops. So the full route is
# the default.
set route_mode [report_setting ECO_ROUTE all]
set changed_iterations [report_setting ECO_CHANGED_ITERATIONS 24]
set violations -1
file delete -force $eco_reports/eco_route_drc.rpt
if { $route_mode == "changed" } {
  destroy_wires $changed_nets
}
global_route -end_incremental -congestion_report_file $eco_reports/eco_congestion.rpt
if { $route_mode == "changed" && [dict size $eco_insts] + [llength $changed_nets] == 0 } {
  eco_log "0 cells new or moved and 0 nets changed; every wire kept"
  set violations 0
} elseif { $route_mode == "changed" } {
  eco_log "[dict size $eco_insts] cells new or moved; [llength $changed_nets] of [llength $all_nets] signal and clock nets routed again, the rest keep their wires"
  if { [catch { detailed_route -output_drc $eco_reports/eco_route_drc.rpt \
                  -droute_end_iter $changed_iterations -verbose 1 } message] } {
    eco_log "route of the changed nets stopped: $message"
  } else {
    set violations [route_violations $eco_reports/eco_route_drc.rpt]
    eco_log "route of the changed nets: $violations violations after at most $changed_iterations passes"
  }
  set route_mode [expr { $violations == 0 ? "changed" : "all" }]
}
if { $route_mode == "all" } {
  destroy_wires $all_nets
  eco_log "[dict size $eco_insts] cells new or moved; all [llength $all_nets] signal and clock nets routed again from their guides"
  file delete -force $eco_reports/eco_route_drc.rpt
  detailed_route -output_drc $eco_reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [route_violations $eco_reports/eco_route_drc.rpt]
}

# The router ends after its last iteration even with violations left
if { $violations != 0 } {
  error "ECO: detailed routing left $violations violations ($eco_reports/eco_route_drc.rpt)"
}
# The router reports no violation for a port that its net's wire does not
# reach (run 7, second try: clk).  Each port's net must have a wire point on the
# port's pin; this finds a missing port connection, not every open.
proc port_opens { block } {
  set opens {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] == 0 } {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set reached 0
    set wire [$net getWire]
    if { $wire != "NULL" } {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      set points [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
      while { !$reached } {
        set op [$decoder next]
        if { $op == $::odb::dbWireDecoder_END_DECODE } {
          break
        }
        if { $op in $points } {
          lassign [$decoder getPoint] x y
          foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
              set reached 1
            }
          }
        }
      }
    }
    if { !$reached } {
      lappend opens [$bterm getName]
    }
  }
  return $opens
}
set opens [port_opens $block]
if { [llength $opens] > 0 } {
  error "ECO: [llength $opens] ports not reached by their nets' wires: [lrange $opens 0 9]"
}
eco_log "every port is reached by its net's wire"
# Antenna state after the new routing, for the record (sign-off's drc judges it)
check_antennas -report_file $eco_reports/eco_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}

# Slews on placement estimates of the new nets, for the log only; sign-off reads
# the extracted layout
estimate_parasitics -placement
set after [slow_clock_nets $block $slew_limit]
eco_log "after the ECO (placement estimates): [dict size $after] clock nets over $slew_limit ps"

orfs_write_db $eco_out_dir/6_1_fill.odb
write_sdc -no_timestamp $eco_out_dir/6_1_fill.sdc
