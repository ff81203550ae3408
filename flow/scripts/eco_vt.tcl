# Second ECO step on the routed database: hold misses left after the ECO's
# routing, mended by threshold-voltage swaps that need no new wire.
#
# Reads the ECO variant's 6_final.odb and its extracted SPEF, with the sign-off
# constraints of mode func (constraints/func.sdc, clock tree built).  For each
# endpoint whose hold slack at the fast corner is below ECO_VT_HOLD_MARGIN_PS,
# every SLVT cell on its worst hold path is swapped for the LVT cell of the
# same function, where both have the same size and the same pin shapes (so the
# routing stays as it is).  A swap that leaves the worst setup slack at the slow
# corner below zero, or below what it was, is taken back.  Writes 6_1_fill.odb
# of the ECO variant again, from which the final report and GDS are redone.
#
# Run 8 (ECO of ddd09f5): sign-off read hold -0.06 ps at FF on the output
# m_axis_rpt_tdata[4], whose path holds one SLVT inverter among eleven hold
# buffers; the ECO's hold repair had judged it on the parasitics before its
# route.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/report_util.tcl

set vt_in [report_setting ECO_VT_INPUT_ODB]
set vt_spef [report_setting ECO_VT_INPUT_SPEF]
set vt_sdc [report_setting ECO_VT_SDC]
set vt_out [report_setting ECO_VT_OUTPUT_ODB]
set margin [expr { [report_setting ECO_VT_HOLD_MARGIN_PS 2] }]
require_file $vt_in database
require_file $vt_spef SPEF
require_file $vt_sdc SDC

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

proc lvt_twin { db master } {
  set name [$master getName]
  if { ![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin_name] } {
    return ""
  }
  set twin [$db findMaster $twin_name]
  if { $twin == "NULL" } {
    return ""
  }
  if { [master_shape $master] != [master_shape $twin] } {
    return ""
  }
  return $twin
}

# Slacks from get_property are in the libraries' unit (ps); worst_slack_cmd in s.
# Path ends become invalid once timing is updated, so their endpoints, slacks
# and cells are read out first.
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
  -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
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
    lappend cells $inst
  }
  lappend hold_ends [list $endpoint_pin [get_full_name $endpoint_pin] [get_property $path_end slack] [lsort -unique $cells]]
}
vt_log "[llength $hold_ends] endpoints below $margin ps of hold slack at the fast corner (func.sdc)"

set setup_before [sta::worst_slack_cmd max]
vt_log [format "worst setup slack before: %.2f ps" [expr { $setup_before * 1e12 }]]

set swapped 0
foreach hold_end $hold_ends {
  lassign $hold_end endpoint_pin endpoint slack_before cells
  set swaps {}
  foreach inst $cells {
    set master [$inst getMaster]
    set twin [lvt_twin $db $master]
    if { $twin != "" } {
      lappend swaps [list $inst $master $twin]
    }
  }
  if { [llength $swaps] == 0 } {
    vt_log [format "  %s: %.2f ps, no SLVT cell with an LVT twin on its path" $endpoint $slack_before]
    continue
  }
  foreach swap $swaps {
    lassign $swap inst master twin
    $inst swapMaster $twin
  }
  set setup_after [sta::worst_slack_cmd max]
  set hold_after [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint_pin -sort_by_slack] 0] slack]
  set names [join [lmap swap $swaps { [lindex $swap 0] getName }] ", "]
  if { $setup_after < 0 && $setup_after < $setup_before } {
    foreach swap $swaps {
      lassign $swap inst master twin
      $inst swapMaster $master
    }
    vt_log [format "  %s: %.2f ps; swapping %s would leave setup at %.2f ps, taken back" \
      $endpoint $slack_before $names [expr { $setup_after * 1e12 }]]
    continue
  }
  incr swapped [llength $swaps]
  vt_log [format "  %s: hold %.2f -> %.2f ps, worst setup %.2f ps, LVT for %s" \
    $endpoint $slack_before $hold_after [expr { $setup_after * 1e12 }] $names]
}
vt_log "$swapped cells swapped from SLVT to LVT"
vt_log [format "worst setup slack after: %.2f ps" [expr { [sta::worst_slack_cmd max] * 1e12 }]]

orfs_write_db $vt_out
