# Second ECO step on the routed database: the misses left after the ECO's
# routing, mended by threshold-voltage swaps that need no new wire.
#
# Reads the routed ECO database (ECO_VT_INPUT_ODB) and its extracted SPEF, with
# the sign-off constraints of one mode (ECO_VT_SDC, clock tree built), at the
# corners slow, fast and typ (CORNERS; typ only for the clock pin slew, which
# the specification limits at typical).  A cell is swapped only for its twin of
# the other threshold voltage of the same size and the same pin shapes, so the
# routing stays as it is and the extracted wires stay valid.
#
# ECO_VT_ACTION=fix, in this order:
#   1. Hold misses at the fast corner: SLVT cells on the path go to LVT.
#   2. Hold misses left: LVT cells of the capture clock path go to SLVT, the
#      one nearest the clock pin first, so that the clock arrives earlier.
#   2b. Hold misses left: the endpoint's register itself goes to SLVT.
#   3. Setup misses at the slow corner: LVT cells on the data path go to SLVT,
#      the one nearest the endpoint first.
#   4. Clock pins later than the insertion limit at the slow corner: LVT cells
#      of their clock path go to SLVT, nearest first.
#   5. Clock pins over the slew limit at typical: the LVT driver of their net,
#      then the one above it, go to SLVT.
# Steps 2 to 5 (and 2b) try one cell at a time and keep a swap only if the target
# improves and neither the worst hold slack nor the worst setup slack of the
# mode falls below its margin (or below what it was, where it was lower), and
# no more endpoints than before are below either margin.  Writes
# ECO_VT_OUTPUT_ODB, from which the final report and GDS are redone.
# ECO_VT_ACTION=check reads the database with the SDC of another mode, swaps
# nothing, and fails where a hold or setup slack of that mode is below zero.
#
# Run 8 (ECO of ddd09f5): sign-off read hold -0.06 ps at FF on the output
# m_axis_rpt_tdata[4], whose path holds one SLVT inverter among eleven hold
# buffers; the ECO's hold repair had judged it on the parasitics before its
# route.  Run 21 (ECO of f7fe23a): the ECO's new nets had no parasitics until
# routed, so its output buffers cost 25 to 75 ps of setup more than it counted
# (m_axis_rpt_tdata[16] -19.0 ps at SS) while their hold at FF came out 10 to
# 35 ps above it; hold at a RAM data pin (u_ingest.u_ing_ram1.u_ram/wd_in[5],
# -7.3 ps at FF) had no SLVT cell on its path; and the clock of
# u_detector.u_acc1.u_ram arrived at 353.5 ps at SS.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/report_util.tcl

set vt_in [report_setting ECO_VT_INPUT_ODB]
set vt_spef [report_setting ECO_VT_INPUT_SPEF]
set vt_sdc [report_setting ECO_VT_SDC]
set vt_action [report_setting ECO_VT_ACTION fix]
set vt_out [report_setting ECO_VT_OUTPUT_ODB none]
set hold_margin [expr { double([report_setting ECO_VT_HOLD_MARGIN_PS 2]) }]
set setup_margin [expr { double([report_setting ECO_VT_SETUP_MARGIN_PS 3]) }]
set latency_limit [expr { double([report_setting ECO_VT_CLOCK_LATENCY_PS 349]) }]
set slew_limit [expr { double([report_setting ECO_VT_CLOCK_SLEW_PS 59.5]) }]
set max_trials [report_setting ECO_VT_MAX_TRIALS 600]
require_file $vt_in database
require_file $vt_spef SPEF
require_file $vt_sdc SDC
if { $vt_action ni {fix check} } {
  error "ECO VT: ECO_VT_ACTION is fix or check, not $vt_action"
}
if { [lsort $::env(CORNERS)] != {fast slow typ} } {
  error "ECO VT: CORNERS must be slow, fast and typ, not $::env(CORNERS)"
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $vt_in
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $vt_spef
}
set ::clock_tree_built 1
read_sdc $vt_sdc
set block [ord::get_db_block]
set db [ord::get_db]

proc vt_log { text } {
  puts "ECO VT: $text"
}

# Size and pin shapes of a master, to compare two flavors of one function
proc master_shape { master } {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } [$master getMTerms]] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [$mterm getName] [lsort $boxes]
  }
  return $shape
}

# The twin of another flavor (to: L or SL) of the same shape, or ""
proc vt_twin { master to } {
  set from [expr { $to == "L" ? "SL" : "L" }]
  if { ![regsub "_ASAP7_75t_${from}\$" [$master getName] "_ASAP7_75t_${to}" twin_name] } {
    return ""
  }
  set twin [$::db findMaster $twin_name]
  if { $twin == "NULL" || [master_shape $master] != [master_shape $twin] } {
    return ""
  }
  return $twin
}

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

# Endpoints below a slack (ps) at a corner, worst first: pin, name, slack, and
# the cells whose outputs lie on the path, nearest the endpoint first.  Path
# ends become invalid once timing is updated, so all is read out at once.
proc ends_below { delay corner limit } {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max $limit \
    -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint_pin [get_property $path_end endpoint]
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "output" } {
        continue
      }
      # ports have no cell
      if { [catch { sta::sta_to_db_inst [get_cells -of_objects $pin] } inst] || $inst == "NULL" } {
        continue
      }
      if { [lsearch -exact $cells $inst] < 0 } {
        set cells [linsert $cells 0 $inst]
      }
    }
    lappend ends [list $endpoint_pin [get_full_name $endpoint_pin] [get_property $path_end slack] $cells]
  }
  return $ends
}

# Worst slack (ps) to one endpoint at a corner
proc end_slack { delay corner pin } {
  set ends [find_timing_paths -path_delay $delay -corner $corner -to $pin -sort_by_slack]
  if { [llength $ends] == 0 } {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

# The mode's state: worst hold (fast) and setup (slow) slack in ps, and the
# number of endpoints below each margin
proc mode_state {} {
  set hold [ps [sta::worst_slack_cmd min]]
  set setup [ps [sta::worst_slack_cmd max]]
  set hold_count [llength [find_timing_paths -path_delay min -corner fast -slack_max $::hold_margin \
    -group_path_count 10000 -endpoint_path_count 1]]
  set setup_count [llength [find_timing_paths -path_delay max -corner slow -slack_max $::setup_margin \
    -group_path_count 10000 -endpoint_path_count 1]]
  return [list $hold $setup $hold_count $setup_count]
}

# A swap stands if the mode is no worse than before against the margins
proc state_ok { before after } {
  lassign $before hold0 setup0 hold_count0 setup_count0
  lassign $after hold1 setup1 hold_count1 setup_count1
  return [expr { $hold1 >= min($::hold_margin, $hold0) - 0.01 && $setup1 >= min($::setup_margin, $setup0) - 0.01 \
    && $hold_count1 <= $hold_count0 && $setup_count1 <= $setup_count0 }]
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

# The clock cells above a clock pin, nearest first, up to the clock port
proc clock_path_cells { pin } {
  set cells {}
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
    lappend cells $inst
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} } {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  return $cells
}

# Slew of a pin at one corner (ps), rise or fall, the larger
proc corner_slew { pin corner } {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr { max($worst, [$vertex slew_scenes_string $edge [get_scenes $corner] max 0 3]) }]
    }
  }
  return $worst
}

set trials 0
set swapped [dict create]
# Try cells one at a time for a target: a list of instances, the flavor to
# swap to, a command giving the target's figure (larger is better) and the
# figure to reach.  Returns the figure reached.
proc try_swaps { label cells to figure goal } {
  set value [uplevel #0 $figure]
  foreach inst $cells {
    if { $value >= $goal || $::trials >= $::max_trials } {
      break
    }
    set master [$inst getMaster]
    set twin [vt_twin $master $to]
    if { $twin == "" } {
      continue
    }
    incr ::trials
    set before [mode_state]
    $inst swapMaster $twin
    set after [mode_state]
    set new_value [uplevel #0 $figure]
    if { $new_value > $value + 0.05 && [state_ok $before $after] } {
      vt_log [format "  %s: %s %s -> %s, %.2f -> %.2f" $label [$inst getName] [$master getName] [$twin getName] $value $new_value]
      dict incr ::swapped $to
      set value $new_value
    } else {
      $inst swapMaster $master
    }
  }
  return $value
}

proc report_state { label } {
  lassign [mode_state] hold setup hold_count setup_count
  vt_log [format "%s: worst hold %.2f ps at FF (%d endpoints below %.1f), worst setup %.2f ps at SS (%d below %.1f)" \
    $label $hold $hold_count $::hold_margin $setup $setup_count $::setup_margin]
  return [list $hold $setup]
}

vt_log "mode [file tail $vt_sdc], $vt_action"
lassign [report_state "before"] hold_before setup_before

if { $vt_action == "check" } {
  if { $hold_before < 0 || $setup_before < 0 } {
    foreach end [concat [ends_below min fast 0] [ends_below max slow 0]] {
      vt_log [format "  %s: %.2f ps" [lindex $end 1] [lindex $end 2]]
    }
    error "ECO VT: [file tail $vt_sdc] has a slack below zero after the swaps"
  }
  vt_log "no slack below zero"
  exit 0
}

# 1. Hold: SLVT to LVT on the path, all at once, taken back if setup suffers
foreach hold_end [ends_below min fast $hold_margin] {
  lassign $hold_end endpoint_pin endpoint slack_before cells
  set swaps {}
  foreach inst $cells {
    set twin [vt_twin [$inst getMaster] L]
    if { $twin != "" } {
      lappend swaps [list $inst [$inst getMaster] $twin]
    }
  }
  if { [llength $swaps] == 0 } {
    vt_log [format "  hold %s: %.2f ps, no SLVT cell with an LVT twin on its path" $endpoint $slack_before]
    continue
  }
  set setup_before_swap [ps [sta::worst_slack_cmd max]]
  foreach swap $swaps {
    lassign $swap inst master twin
    $inst swapMaster $twin
  }
  set setup_after [ps [sta::worst_slack_cmd max]]
  set names [join [lmap swap $swaps { [lindex $swap 0] getName }] ", "]
  if { $setup_after < min($setup_margin, $setup_before_swap) } {
    foreach swap $swaps {
      lassign $swap inst master twin
      $inst swapMaster $master
    }
    vt_log [format "  hold %s: %.2f ps; LVT for %s would leave setup at %.2f ps, taken back" \
      $endpoint $slack_before $names $setup_after]
    continue
  }
  dict incr swapped L [llength $swaps]
  vt_log [format "  hold %s: %.2f -> %.2f ps, LVT for %s" $endpoint $slack_before \
    [end_slack min fast $endpoint_pin] $names]
}

# 2. Hold: the capture clock earlier, at each clock pin of the endpoint's cell
set sink_pins [dict create]
foreach pin [clock_sinks $block] {
  dict lappend sink_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
}
foreach hold_end [ends_below min fast $hold_margin] {
  lassign $hold_end endpoint_pin endpoint slack_before cells
  if { [catch { sta::sta_to_db_pin $endpoint_pin } db_pin] } { set db_pin "NULL" }
  if { $db_pin == "NULL" || ![dict exists $sink_pins [[$db_pin getInst] getName]] } {
    vt_log [format "  hold %s: %.2f ps, no clock pin of its own" $endpoint $slack_before]
    continue
  }
  set reached $slack_before
  foreach clock_pin [dict get $sink_pins [[$db_pin getInst] getName]] {
    set reached [try_swaps "hold $endpoint" [clock_path_cells $clock_pin] SL \
      [list end_slack min fast $endpoint_pin] $hold_margin]
  }
  vt_log [format "  hold %s: %.2f -> %.2f ps by its clock" $endpoint $slack_before $reached]
}

# 2b. Hold misses left: the endpoint's own register to SLVT, whose hold time
# at the pin is shorter. A scan link from flop to flop has no other cell, and
# its capture clock may have no LVT cell left (run 28:
# u_ingest.word_data[1][64]_reg/SI, -0.02 ps at FF, +0.48 ps with the SLVT flop).
foreach hold_end [ends_below min fast $hold_margin] {
  lassign $hold_end endpoint_pin endpoint slack_before cells
  if { [catch { sta::sta_to_db_pin $endpoint_pin } db_pin] || $db_pin == "NULL" } {
    continue
  }
  set inst [$db_pin getInst]
  if { ![dict exists $sink_pins [$inst getName]] } {
    continue
  }
  set reached [try_swaps "hold $endpoint" [list $inst] SL [list end_slack min fast $endpoint_pin] $hold_margin]
  vt_log [format "  hold %s: %.2f -> %.2f ps by its register" $endpoint $slack_before $reached]
}

# 3. Setup: the data path faster
foreach setup_end [ends_below max slow $setup_margin] {
  lassign $setup_end endpoint_pin endpoint slack_before cells
  set reached [try_swaps "setup $endpoint" $cells SL [list end_slack max slow $endpoint_pin] $setup_margin]
  vt_log [format "  setup %s: %.2f -> %.2f ps" $endpoint $slack_before $reached]
}

# 4. Clock insertion delay at the slow corner (late arrival, with the SDC's derate)
proc latest_pins { limit } {
  set late {}
  foreach pin [clock_sinks $::block] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival > $limit } {
      lappend late [list $pin $arrival]
    }
  }
  return [lsort -real -decreasing -index 1 $late]
}
proc negative_arrival { pin } {
  return [expr { -[get_property $pin arrival_max_rise] }]
}
foreach late [latest_pins $latency_limit] {
  lassign $late pin arrival
  set now [get_property $pin arrival_max_rise]
  if { $now <= $latency_limit } {
    continue
  }
  set reached [try_swaps "latency [get_full_name $pin]" [clock_path_cells $pin] SL \
    [list negative_arrival $pin] [expr { -$latency_limit }]]
  vt_log [format "  latency %s: %.2f -> %.2f ps" [get_full_name $pin] $arrival [expr { -$reached }]]
}

# 5. Clock pin slew at typical
proc negative_typ_slew { pin } {
  return [expr { -[corner_slew $pin typ] }]
}
foreach pin [clock_sinks $block] {
  set slew [corner_slew $pin typ]
  if { $slew <= $slew_limit } {
    continue
  }
  set reached [try_swaps "slew [get_full_name $pin]" [lrange [clock_path_cells $pin] 0 1] SL \
    [list negative_typ_slew $pin] [expr { -$slew_limit }]]
  vt_log [format "  slew %s: %.2f -> %.2f ps at typical" [get_full_name $pin] $slew [expr { -$reached }]]
}

vt_log "[dict get [dict merge {L 0 SL 0} $swapped] L] cells swapped to LVT, [dict get [dict merge {L 0 SL 0} $swapped] SL] to SLVT, $trials single swaps tried"
report_state "after"
foreach end [concat [ends_below min fast 0] [ends_below max slow 0]] {
  vt_log [format "  left below zero: %s %.2f ps" [lindex $end 1] [lindex $end 2]]
}
foreach late [latest_pins $latency_limit] {
  vt_log [format "  left later than %.1f ps: %s %.2f ps" $latency_limit [get_full_name [lindex $late 0]] [lindex $late 1]]
}
foreach pin [clock_sinks $block] {
  set slew [corner_slew $pin typ]
  if { $slew > $slew_limit } {
    vt_log [format "  left over %.1f ps at typical: %s %.2f ps" $slew_limit [get_full_name $pin] $slew]
  }
}

orfs_write_db $vt_out
