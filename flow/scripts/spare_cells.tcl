# Spare cell groups on a grid over the core, after global placement
# Spots: a 9 x 7 grid over the core; a spot inside a macro's halo moves to the
# nearest free point, spots closer than SPARE_MERGE_UM are merged, and south of
# the transform banks only every other spot is kept.
source $::env(FLOW_DIR)/scripts/scan_util.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
# Hooks are sourced inside a proc, so what the procs below share is global.
set ::spare_halo [expr { $::env(SPARE_HALO_UM) * $dbu }]
set ::spare_dbu $dbu
set ::spare_block $block
set merge [expr { $::env(SPARE_MERGE_UM) * $dbu }]

set core [$block getCoreArea]
set ::spare_macros {}
set bank_south ""
set band_west [$core xMin]
set band_east [$core xMax]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  lappend ::spare_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set name [$inst getName]
  if { [string match u_transform.u_bank* $name] } {
    if { $bank_south == "" || [$box yMin] < $bank_south } {
      set bank_south [$box yMin]
    }
  }
}
if { $bank_south == "" } {
  utl::error FLW 940 "no transform bank macro found"
}

# transform band: south of the banks, between the macros that reach below them
foreach box $::spare_macros {
  lassign $box x0 y0 x1 y1
  if { $y0 >= $bank_south } {
    continue
  }
  if { $x1 < ([$core xMin] + [$core xMax]) / 2 } {
    set band_west [expr { max($band_west, $x1) }]
  } else {
    set band_east [expr { min($band_east, $x0) }]
  }
}

proc in_macro { x y } {
  set halo $::spare_halo
  foreach box $::spare_macros {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 - $halo && $x <= $x1 + $halo && $y >= $y0 - $halo && $y <= $y1 + $halo } {
      return 1
    }
  }
  return 0
}

proc free_spot { x y } {
  set dbu $::spare_dbu
  set step [expr { $dbu / 10 }]
  for { set distance $step } { $distance < 40 * $dbu } { incr distance $step } {
    foreach candidate [list [list [expr { $x - $distance }] $y] [list [expr { $x + $distance }] $y] \
                         [list $x [expr { $y - $distance }]] [list $x [expr { $y + $distance }]]] {
      if { ![in_macro {*}$candidate] } {
        return $candidate
      }
    }
  }
  utl::error FLW 941 "no free point near spare spot $x $y"
}

# Spots
set pitch_x [expr { double([$core dx]) / $columns }]
set pitch_y [expr { double([$core dy]) / $rows }]
set spots {}
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { round([$core xMin] + $pitch_x * ($column + 0.5)) }]
    set y [expr { round([$core yMin] + $pitch_y * ($row + 0.5)) }]
    if { $y < $bank_south && $x > $band_west && $x < $band_east && ($row + $column) % 2 == 1 } {
      continue
    }
    if { [in_macro $x $y] } {
      lassign [free_spot $x $y] x y
    }
    set merged 0
    for { set k 0 } { $k < [llength $spots] } { incr k } {
      lassign [lindex $spots $k] other_x other_y
      if { hypot($x - $other_x, $y - $other_y) < $merge } {
        lset spots $k [list [expr { ($x + $other_x) / 2 }] [expr { ($y + $other_y) / 2 }]]
        set merged 1
        break
      }
    }
    if { !$merged } {
      lappend spots [list $x $y]
    }
  }
}

# Nets the spare flops join: clk as the plain flops see it, and scan_en
proc flop_net { pin } {
  foreach inst [$::spare_block getInsts] {
    if { ![scan_is_scan_flop [$inst getMaster]] || [string match spare_* [$inst getName]] } {
      continue
    }
    set iterm [$inst findITerm $pin]
    set driver [scan_net_driver [$iterm getNet]]
    if { $pin == "CLK" && ($driver == "" || ![string match "*dbBTerm*" $driver] || [$driver getName] != "clk") } {
      continue
    }
    return [$iterm getNet]
  }
  utl::error FLW 942 "no scan flop with $pin on a net to copy"
}
set clock_net [flop_net CLK]
set enable_net [flop_net SE]

# Group: kind, master, count
set group {
  flop SDFHx1 1
  inv INVx1 2
  buf BUFx2 4
  nand NAND2x1 2
  nor NOR2x1 2
  and AND2x2 1
  or OR2x2 1
  xor XOR2x1 1
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$::env(SPARE_VT)]

set index 0
set fixed {}
set tie_nets {}
foreach spot $spots {
  lassign $spot x y
  set prefix [format "spare_%02d" $index]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]

  foreach {kind master_name count} $group {
    set master [$db findMaster ${master_name}_ASAP7_75t_$::env(SPARE_VT)]
    if { $master == "NULL" } {
      utl::error FLW 943 "no master ${master_name}_ASAP7_75t_$::env(SPARE_VT)"
    }
    for { set k 0 } { $k < $count } { incr k } {
      set name [expr { $count > 1 ? "${prefix}_$kind$k" : "${prefix}_$kind" }]
      set inst [odb::dbInst_create $block $master $name]
      lappend cells $inst
      if { $kind == "flop" } {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $enable_net
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm getIoType] == "INPUT" && [lsearch {POWER GROUND} [$iterm getSigType]] < 0 } {
          $iterm connect $tie_net
        }
      }
      lappend fixed $inst
    }
  }
  lappend fixed $tie
  lappend tie_nets $tie_net

  # one row centred on the spot; detailed placement legalizes it
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set cell_x [expr { $x - $width / 2 }]
  foreach inst $cells {
    $inst setLocation $cell_x $y
    $inst setPlacementStatus PLACED
    incr cell_x [[$inst getMaster] getWidth]
  }
  incr index
}

# Supplies first: global_connect skips cells that are dont_touch.
global_connect
foreach inst $fixed {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "Spares: $index groups of [llength $cells] cells on a $columns x $rows grid of spots"
