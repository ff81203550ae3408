# M3 keep-outs around the supply grid's via stacks (after pdngen)
#
# Each M2 to M5 stack of the grid leaves an M3 piece about 90 x 34 nm whose
# short edges (34 nm) and long edges face the M3 tracks beside it. The kit's
# design rule manual (section M1 - M3 Design Rules, rule M3.S.2) asks 25 nm
# between an edge of 36 nm or less and a longer one, but the router's
# technology LEF asks only 18 nm from a line end, so routed M3 wires came to
# 21 nm from those pieces. A blockage 7 nm wider than each piece on every side
# keeps routed M3 at 18 nm from the blockage, 25 nm from the piece.
# flow/scripts/short_edge_gaps.py measures these gaps on the final GDS.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m3 [$tech findLayer M3]
set halo [expr { round(0.007 * [$block getDbUnitsPerMicron]) }]

# The M3 pieces of one stack share its centre: keep out their common extent.
set stacks [dict create]
foreach net [$block getNets] {
  if { [lsearch {POWER GROUND} [$net getSigType]] < 0 } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getBlockVia]
      if { $via == "NULL" } {
        set via [$sbox getTechVia]
      }
      set boxes [$via getBoxes]
      # The via's boxes are about its origin: place them by the box's extent.
      set xs {}
      set ys {}
      foreach box $boxes {
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
      set dx [expr { [$sbox xMin] - [tcl::mathfunc::min {*}$xs] }]
      set dy [expr { [$sbox yMin] - [tcl::mathfunc::min {*}$ys] }]
      foreach box $boxes {
        if { [$box getTechLayer] != $m3 } {
          continue
        }
        set x0 [expr { [$box xMin] + $dx }]
        set y0 [expr { [$box yMin] + $dy }]
        set x1 [expr { [$box xMax] + $dx }]
        set y1 [expr { [$box yMax] + $dy }]
        set centre [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
        if { [dict exists $stacks $centre] } {
          lassign [dict get $stacks $centre] a0 b0 a1 b1
          set x0 [expr { min($a0, $x0) }]
          set y0 [expr { min($b0, $y0) }]
          set x1 [expr { max($a1, $x1) }]
          set y1 [expr { max($b1, $y1) }]
        }
        dict set stacks $centre [list $x0 $y0 $x1 $y1]
      }
    }
  }
}

foreach extent [dict values $stacks] {
  lassign $extent x0 y0 x1 y1
  odb::dbObstruction_create $block $m3 [expr { $x0 - $halo }] [expr { $y0 - $halo }] \
    [expr { $x1 + $halo }] [expr { $y1 + $halo }]
}
if { [dict size $stacks] == 0 } {
  utl::error FLW 940 "no M3 piece in the supply grid's vias"
}
puts [format "PDN keep-out: %d M3 blockages, %d nm beyond the grid's M3 pieces" \
  [dict size $stacks] [expr { round($halo * 1000.0 / [$block getDbUnitsPerMicron]) }]]
