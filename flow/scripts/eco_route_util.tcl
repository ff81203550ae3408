# Release 1.1 ECO: the full route from guides of the closure ECO
# (flow/scripts/eco.tcl, step 4), for a session that called
# 'global_route -start_incremental' before its edits. Every signal and clock
# net loses its wires; the nets that the edits did not touch keep their guides.

proc eco_route_everything { reports tag } {
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {SIGNAL CLOCK} } {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr routed
    }
  }
  puts "TMIN: $routed signal and clock nets routed again"
  global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt
  set drc $reports/${tag}_drc.rpt
  file delete -force $drc
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1

  # The router ends after its last iteration even with violations left
  set handle [open $drc]
  set violations [llength [lsearch -all [split [read $handle] "\n"] "violation type:*"]]
  close $handle
  if { $violations > 0 } {
    error "TMIN: detailed routing left $violations violations ($drc)"
  }

  # A port that its net's wire does not reach gets no violation from the
  # router (closure ECO, run 7): every port's net must have a wire point on it
  set opens {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] == 0 } {
      continue
    }
    set reached 0
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while { !$reached && [set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
      if { $op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT] } {
        lassign [$decoder getPoint] x y
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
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
  if { [llength $opens] > 0 } {
    error "TMIN: [llength $opens] ports not reached by their nets' wires: [lrange $opens 0 9]"
  }
  puts "TMIN: every port is reached by its net's wire"
}
