# Floorplan and scan check of the placed database; a failure, or a check that cannot run, exits 1
source $::env(FLOW_DIR)/scripts/scan_util.tcl

set ::passed 0
set ::failed 0
proc verdict { ok name detail } {
  if { $ok } {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set placed_odb [setting CHECK_ODB $::env(RESULTS_DIR)/3_3_place_gp.odb]
set synth_odb [setting CHECK_SYNTH_ODB $::env(RESULTS_DIR)/1_synth.odb]
set chain_file [setting CHECK_CHAIN_FILE $::env(RESULTS_DIR)/scan_chains.txt]
set halo $::env(MACRO_HALO_UM)
set min_row $::env(MIN_ROW_WIDTH_UM)

# Starting utilization: the synthesized cells with the scan swap (from the scan
# flops of the placed design, spares left out) and the macros, over the core
proc synthesized_area { odb_file } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb_file
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  }
  odb::dbDatabase_destroy $db
  return $area
}

proc check_start_utilization { block synthesized } {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set swap 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![regexp {^SDFHx[0-9]_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt] || [string match spare_* [$inst getName]] } {
      continue
    }
    # counted as swapped, at x1; later resizing is not part of the start
    set scan [$db findMaster SDFHx1_ASAP7_75t_$vt]
    set plain [$db findMaster DFFHQNx1_ASAP7_75t_$vt]
    set swap [expr { $swap + double([$scan getWidth] - [$plain getWidth]) * [$scan getHeight] / ($dbu * $dbu) }]
  }
  set core [$block getCoreArea]
  set utilization [expr { 100.0 * ($synthesized + $swap) * $dbu * $dbu / (double([$core dx]) * [$core dy]) }]
  set target $::env(OUTLINE_UTILIZATION)
  set tolerance $::env(OUTLINE_UTILIZATION_TOLERANCE)
  verdict [expr { abs($utilization - $target) <= $tolerance }] start_utilization \
    [format "%.2f%% of the fixed core (outline.mk %s%%, allowed %s +/- %s%%)" $utilization \
      [setting OUTLINE_START_UTILIZATION ?] $target $tolerance]
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc box_text { box } {
  return [format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc check_box { name box expected } {
  set actual [box_text $box]
  set match [expr { [llength $expected] == 4 }]
  foreach a $actual e $expected {
    if { $e == "" || abs($a - $e) > 0.001 } {
      set match 0
    }
  }
  verdict $match [string tolower $name] "database $actual, $name $expected"
}

proc check_outline { block } {
  set core [$block getCoreArea]
  set width [um [$core dx]]
  set height [um [$core dy]]
  set aspect [expr { $width / $height }]
  verdict [expr { $aspect >= 1.3 && $aspect <= 1.5 }] aspect_ratio \
    [format "core %.3f x %.3f um, %.3f:1 with the long side east-west" $width $height $aspect]
  check_box CORE_AREA $core [setting CORE_AREA ""]
  check_box DIE_AREA [$block getDieArea] [setting DIE_AREA ""]
}

proc macro_box { inst } {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc check_macros { block } {
  global halo min_row
  set core [$block getCoreArea]
  set core_x0 [um [$core xMin]]
  set core_y0 [um [$core yMin]]
  set core_x1 [um [$core xMax]]
  set core_y1 [um [$core yMax]]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set m4 [[ord::get_db_tech] findLayer M4]
  set m4_offset [lindex [[$block findTrackGrid $m4] getGridY] 0]

  set rams {}
  set banks {}
  set accumulators {}
  set count 0
  set off_grid {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "BLOCK" } {
      continue
    }
    incr count
    set entry [list [$inst getName] [$inst getOrient] {*}[macro_box $inst]]
    if { [$master getName] == "fakeram_256x128" } {
      lappend rams $entry
    } elseif { [string match "*acc*" [$inst getName]] } {
      lappend accumulators $entry
    } elseif { [string match "*bank*" [$inst getName]] } {
      lappend banks $entry
    }
    lassign [$inst getLocation] x y
    set on_sites [expr { ($x - [$core xMin]) % [$site getWidth] == 0 && ($y - [$core yMin]) % [$site getHeight] == 0 }]
    set pin_y ""
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] == "SIGNAL" } {
        set box [$iterm getBBox]
        set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        break
      }
    }
    set on_track [expr { $pin_y != "" && ($pin_y - $m4_offset) % [$m4 getPitch] == 0 }]
    if { !$on_sites || !$on_track || ![$inst isFixed] } {
      lappend off_grid [$inst getName]
    }
  }
  verdict [expr { $count == 10 && [llength $rams] == 4 && [llength $banks] == 4 && [llength $accumulators] == 2 }] \
    macro_count "$count macros: [llength $rams] ingest RAMs, [llength $banks] banks, [llength $accumulators] accumulators"
  verdict [expr { [llength $off_grid] == 0 }] macro_grid \
    "fixed, on the site grid, M4 pins on track: [expr { [llength $off_grid] ? "not $off_grid" : "all" }]"

  # ingest RAMs: two facing pairs, south pair flush south at the west end, north pair flush north east of it
  set south [lsort -real -index 2 [lsearch -all -inline -exact -real -index 3 $rams $core_y0]]
  set north {}
  foreach ram $rams {
    if { $core_y1 - [lindex $ram 5] < [um [$site getHeight]] } {
      lappend north $ram
    }
  }
  set north [lsort -real -index 2 $north]
  set pairs_ok [expr { [llength $south] == 2 && [llength $north] == 2 }]
  set detail "south [lmap ram $south {lindex $ram 0}], north [lmap ram $north {lindex $ram 0}]"
  if { $pairs_ok } {
    foreach pair [list $south $north] {
      lassign $pair west east
      set channel [expr { [lindex $east 2] - [lindex $west 4] }]
      append detail [format ", channel %.2f um" $channel]
      if { [lindex $west 1] != "MY" || [lindex $east 1] != "R0" || $channel < 15.0 } {
        set pairs_ok 0
      }
    }
    set stagger [expr { [lindex $north 0 2] - [lindex $south 1 4] }]
    append detail [format ", stagger gap %.2f um" $stagger]
    if { $stagger < 2 * $halo || $stagger > $min_row + 2 * $halo } {
      set pairs_ok 0
    }
    foreach macro [concat $banks $accumulators] {
      if { [lindex $macro 2] < [lindex $north 1 4] } {
        set pairs_ok 0
      }
    }
  }
  verdict $pairs_ok ingest_pairs $detail

  # banks: two columns, pins towards the lanes between them
  set west_column [lsort -real -index 3 [lsearch -all -inline -index 1 $banks MY]]
  set east_column [lsort -real -index 3 [lsearch -all -inline -index 1 $banks R0]]
  set banks_ok [expr { [llength $west_column] == 2 && [llength $east_column] == 2 }]
  set detail "MY [lmap bank $west_column {lindex $bank 0}], R0 [lmap bank $east_column {lindex $bank 0}]"
  if { $banks_ok } {
    set lanes [expr { [lindex $east_column 0 2] - [lindex $west_column 0 4] }]
    append detail [format ", lanes %.2f um wide" $lanes]
    foreach column [list $west_column $east_column] {
      if { [lindex $column 0 2] != [lindex $column 1 2] || [lindex $column 0 5] > [lindex $column 1 3] } {
        set banks_ok 0
      }
    }
    if { $lanes < $min_row + 2 * $halo || $lanes > 50 } {
      set banks_ok 0
    }
  }
  verdict $banks_ok transform_banks $detail

  # accumulators: east of centre, pins facing the detector channel on their pin side
  set acc_ok [expr { [llength $accumulators] == 2 }]
  set detail [lmap acc $accumulators {list [lindex $acc 0] [lindex $acc 1]}]
  if { $acc_ok } {
    lassign $accumulators first second
    set banks_east [expr { max([lindex $east_column 0 4], [lindex $west_column 0 4]) }]
    if { [lindex $first 1] != [lindex $second 1] || [lindex $first 2] != [lindex $second 2]
         || [lindex $first 2] < ($core_x0 + $core_x1) / 2 } {
      set acc_ok 0
    } elseif { [lindex $first 1] == "R0" } {
      set channel [expr { [lindex $first 2] - $banks_east }]
    } else {
      set channel [expr { $core_x1 - [lindex $first 4] }]
    }
    if { $acc_ok } {
      append detail [format ", detector channel %.2f um" $channel]
      set acc_ok [expr { $channel >= $min_row + 2 * $halo }]
    }
  }
  verdict $acc_ok accumulators $detail

  # keep-outs: no row within a halo of a macro, none narrower than the tap rows allow
  set boxes [lmap macro [concat $rams $banks $accumulators] {lrange $macro 2 5}]
  set near 0
  set narrow 0
  set untapped 0
  set tap_rule [setting TAP_RULE_UM 30]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    foreach macro $boxes {
      lassign $macro mx0 my0 mx1 my1
      if { $x0 < $mx1 + $halo - 1e-6 && $x1 > $mx0 - $halo + 1e-6
           && $y0 < $my1 + $halo - 1e-6 && $y1 > $my0 - $halo + 1e-6 } {
        incr near
      }
    }
    if { $x1 - $x0 < $min_row - 1e-6 } {
      incr narrow
    }
    dict set row_spans [list $y0 $x0] [list $x1 {}]
  }
  foreach inst [$block getInsts] {
    if { ![string match "TAP*" [[$inst getMaster] getName]] } {
      continue
    }
    set box [$inst getBBox]
    set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [um [$box yMin]]
    dict for {key span} $row_spans {
      lassign $key ry rx
      if { abs($ry - $y) < 1e-6 && $x >= $rx && $x <= [lindex $span 0] } {
        dict set row_spans $key [list [lindex $span 0] [concat [lindex $span 1] $x]]
      }
    }
  }
  dict for {key span} $row_spans {
    lassign $key ry rx
    lassign $span rx1 taps
    set taps [lsort -real $taps]
    if { [llength $taps] == 0 || [lindex $taps 0] - $rx > $tap_rule || $rx1 - [lindex $taps end] > $tap_rule } {
      incr untapped
      continue
    }
    foreach a [lrange $taps 0 end-1] b [lrange $taps 1 end] {
      if { $b - $a > 2 * $tap_rule } {
        incr untapped
        break
      }
    }
  }
  verdict [expr { $near == 0 }] macro_halos "$near rows within $halo um of a macro"
  verdict [expr { $narrow == 0 }] narrow_rows "$narrow rows narrower than $min_row um"
  verdict [expr { $untapped == 0 }] row_taps "$untapped of [dict size $row_spans] rows with a site over $tap_rule um from a tap"
  return $rams
}

# Pin sides per interface, layers per side, clock at mid-south clear of the RAMs
proc check_pins { block rams } {
  set die [$block getDieArea]
  set sides {
    {s_axis_ing_* west} {occ_strobe west}
    {m_axis_rpt_* east} {ring_* east}
    {scan_* north}
    {clk south} {rst_n south}
  }
  set layers {west {M4 M6} east {M4 M6} north {M5} south {M5}}
  set wrong {}
  set clock_x ""
  set count 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
      continue
    }
    set name [$bterm getName]
    set expected ""
    foreach entry $sides {
      if { [string match [lindex $entry 0] $name] } {
        set expected [lindex $entry 1]
        break
      }
    }
    set bpins [$bterm getBPins]
    if { $expected == "" || [llength $bpins] != 1 } {
      lappend wrong "$name (no side or [llength $bpins] pins)"
      continue
    }
    set bpin [lindex $bpins 0]
    set box [$bpin getBBox]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if { [$box xMin] == [$die xMin] } {
      set side west
    } elseif { [$box xMax] == [$die xMax] } {
      set side east
    } elseif { [$box yMax] == [$die yMax] } {
      set side north
    } elseif { [$box yMin] == [$die yMin] } {
      set side south
    } else {
      set side inside
    }
    if { $side != $expected || [lsearch [dict get $layers $expected] $layer] < 0
         || [lsearch {NONE UNPLACED} [$bpin getPlacementStatus]] >= 0 } {
      lappend wrong "$name ($side $layer, wants $expected)"
    }
    if { $name == "clk" } {
      set clock_x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    }
    incr count
  }
  verdict [expr { [llength $wrong] == 0 }] pin_sides \
    "$count signal pins, [expr { [llength $wrong] ? "wrong: [lrange $wrong 0 9]" : "all on their sides and layers" }]"

  set middle [um [expr { ([$die xMin] + [$die xMax]) / 2 }]]
  set under ""
  foreach ram $rams {
    lassign [lrange $ram 2 5] x0 y0 x1 y1
    if { $clock_x != "" && $clock_x >= $x0 - 2 && $clock_x <= $x1 + 2 && $y0 - [um [$die yMin]] < 10 } {
      set under [lindex $ram 0]
    }
  }
  verdict [expr { $clock_x != "" && abs($clock_x - $middle) <= 1.0 && $under == "" }] clock_pin \
    [format "clk at x = %s um, die middle %.3f um%s" $clock_x $middle [expr { $under == "" ? "" : ", under $under" }]]
}

# Every signal pin's layer and box against the committed pin placement
proc check_pin_positions { block } {
  set pin_file [setting PIN_PLACEMENT_FILE ""]
  if { $pin_file == "" || ![file isfile $pin_file] } {
    verdict 0 pin_positions "pin placement file '$pin_file' not found"
    return
  }
  set expected {}
  set unread {}
  set handle [open $pin_file]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if { [llength $fields] != 6 || [catch { lmap value [lrange $fields 2 5] { format %.3f $value } } box] } {
      lappend unread $line
      continue
    }
    dict set expected [lindex $fields 0] [list [lindex $fields 1] {*}$box]
  }
  close $handle

  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
      continue
    }
    incr count
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[box_text $box]]
      }
    }
    if { ![dict exists $expected $name] } {
      lappend wrong "$name (not in the file)"
      continue
    }
    set want [dict get $expected $name]
    dict unset expected $name
    if { [llength $shapes] != 1 } {
      lappend wrong "$name ([llength $shapes] shapes, file $want)"
    } elseif { [lindex $shapes 0] != $want } {
      lappend wrong "$name ([lindex $shapes 0], file $want)"
    }
  }
  foreach name [dict keys $expected] {
    lappend wrong "$name (in the file, not in the database)"
  }
  foreach line $unread {
    lappend wrong "unread line '$line'"
  }
  verdict [expr { [llength $wrong] == 0 && $count > 0 }] pin_positions \
    "$count signal pins against [file tail $pin_file], [expr { [llength $wrong] ? "[llength $wrong] differ: [lrange $wrong 0 4]" : "every layer and box equal" }]"
}

proc check_layers { block } {
  set top [setting MAX_ROUTING_LAYER ""]
  verdict [expr { $top == "M7" }] signal_layers "MAX_ROUTING_LAYER $top, M7 wanted"
  set supply_layers {}
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if { $bterm == "NULL" } {
      lappend supply_layers "$name:none"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers "$name:[[$box getTechLayer] getName]"
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  verdict [expr { $supply_layers == {VDD:M9 VSS:M9} }] supply_pins "pins on $supply_layers"
}

# Scan chains, traced in the database from scan_in to scan_out
proc check_scan { block chain_file } {
  set loose {}
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [scan_is_scan_flop $master] } {
      dict set scan_flops [$inst getName] ""
    }
    if { [scan_is_scan_flop $master] || [string match "ICG*" [$master getName]] } {
      set source [scan_trace_back [$inst findITerm SE]]
      if { $source == "" || ![string match "*dbBTerm*" $source] || [$source getName] != "scan_en" } {
        lappend loose [$inst getName]
      }
    }
  }
  verdict [expr { [llength $loose] == 0 }] scan_enable \
    "SE of every scan flop and clock gate on scan_en[expr { [llength $loose] ? ", not [lrange $loose 0 4]" : "" }]"

  set first_stages [scan_sync_first_stages $block]
  set plain {}
  foreach inst [$block getInsts] {
    if { [scan_is_flop [$inst getMaster]] && ![scan_is_scan_flop [$inst getMaster]]
         && ![dict exists $first_stages [$inst getName]] } {
      lappend plain [$inst getName]
    }
  }
  verdict [expr { [llength $plain] == 0 }] scan_swap \
    "[dict size $scan_flops] scan flops, [dict size $first_stages] synchronizer first stages left plain[expr { [llength $plain] ? ", plain: [lrange $plain 0 4]" : "" }]"

  set clocks {}
  foreach clock $::env(SCAN_CLOCKS) count $::env(SCAN_CHAINS) {
    lappend clocks {*}[lrepeat $count $clock]
  }
  set chains {}
  set problems {}
  set seen {}
  for { set index 0 } { $index < [llength $clocks] } { incr index } {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [expr { $bterm == "NULL" ? "NULL" : [$bterm getNet] }]
    set chain {}
    while { $net != "NULL" } {
      set loads [scan_trace_forward $net]
      set outputs [lmap load [lsearch -all -inline $loads "*dbBTerm*"] {$load getName}]
      set outputs [lsearch -all -inline $outputs "scan_out*"]
      set next [lsearch -all -inline [lmap load [lsearch -all -inline $loads "*dbITerm*"] {
        expr { [[$load getMTerm] getName] == "SI" ? [$load getInst] : "" }
      }] "?*"]
      if { [llength $outputs] > 0 } {
        if { $outputs != [list "scan_out\[$index\]"] || [llength $next] > 0 } {
          lappend problems "chain $index ends on $outputs"
        }
        break
      }
      if { [llength $next] != 1 || [dict exists $seen [[lindex $next 0] getName]] } {
        lappend problems "chain $index is broken after [llength $chain] flops"
        break
      }
      set next [lindex $next 0]
      dict set seen [$next getName] $index
      lappend chain $next
      set net [[$next findITerm QN] getNet]
    }
    set roots [lsort -unique [lmap inst $chain {scan_clock_root $inst}]]
    if { $roots != [list [lindex $clocks $index]] } {
      lappend problems "chain $index clocks $roots"
    }
    lappend chains [lmap inst $chain {$inst getName}]
  }
  set unchained [expr { [dict size $scan_flops] - [dict size $seen] }]
  if { $unchained != 0 } {
    lappend problems "$unchained scan flops in no chain"
  }
  verdict [expr { [llength $problems] == 0 }] scan_chains \
    "[llength $chains] chains traced, clocks [lsort -unique $clocks][expr { [llength $problems] ? ", [lrange $problems 0 5]" : ", each of one clock" }]"

  set lengths [lmap chain $chains {llength $chain}]
  set main [lrange $lengths 0 [expr { [lindex $::env(SCAN_CHAINS) 0] - 1 }]]
  set longest [tcl::mathfunc::max {*}$main]
  set shortest [tcl::mathfunc::min {*}$main]
  verdict [expr { $longest > 0 && ($longest - $shortest) <= 0.1 * $longest }] scan_balance \
    "[lindex $::env(SCAN_CLOCKS) 0] chains $shortest to $longest flops, [lindex $::env(SCAN_CLOCKS) 1] chain [lrange $lengths [llength $main] end]"

  # the chain file must list the same chains
  set listed {}
  set handle [open $chain_file]
  while { [gets $handle line] >= 0 } {
    if { [string match "#*" $line] || [string trim $line] == "" } {
      continue
    }
    lassign [regexp -all -inline {\S+} $line] chain order name
    dict lappend listed $chain $name
  }
  close $handle
  set same [expr { [dict size $listed] == [llength $chains] }]
  for { set index 0 } { $same && $index < [llength $chains] } { incr index } {
    if { ![dict exists $listed $index] || [dict get $listed $index] != [lindex $chains $index] } {
      set same 0
    }
  }
  verdict $same scan_chain_file "$chain_file [expr { $same ? "matches" : "differs from" }] the database"
}

if { [catch {
  set synthesized [synthesized_area $synth_odb]
  read_db $placed_odb
  set block [ord::get_db_block]
  puts "Checking $placed_odb"
  check_start_utilization $block $synthesized
  check_outline $block
  set rams [check_macros $block]
  check_pins $block $rams
  check_pin_positions $block
  check_layers $block
  check_scan $block $chain_file
} message] } {
  verdict 0 check "could not finish: $message"
}
puts "$::passed passed, $::failed failed"
if { $::failed > 0 || $::passed == 0 } {
  exit 1
}
