# ECO routing of the listed nets alone, with every other wire held
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/report_util.tcl

set work_dir [report_setting ECO_ROUTE_WORK_DIR]
set net_file [report_setting ECO_ROUTE_NETS]
set input_def $work_dir/input.def
set scratch_odb $work_dir/scratch.odb
set scratch_def $work_dir/scratch.def
set drc_report $work_dir/scratch_drc.rpt

proc read_net_names { path } {
  require_file $path "net list"
  set handle [open $path]
  set names {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if { $line != "" } {
      lappend names $line
    }
  }
  close $handle
  return [lsort -unique $names]
}

# Deltas of the RECT patches of a wire, in order.  The decoder gives them only
# through reference arguments, which Tcl cannot pass, so they come from the
# wire's raw data: opcode 14 is followed by three operands.
proc wire_rects { wire } {
  set rects {}
  for { set i 0 } { $i < [$wire length] } { incr i } {
    if { ([$wire getOpcode $i] & 31) == 14 } {
      lappend rects [lmap j {0 1 2 3} { $wire getData [expr { $i + $j }] }]
    }
  }
  return $rects
}

# Wire points and via origins, to see that a wire reaches each pin
set point_ops [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT \
  $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
proc wire_points { wire } {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $op in $::point_ops } {
      lappend points [lrange [$decoder getPoint] 0 1]
    }
  }
  return $points
}

# Terminals of a net that no wire point lies on (by their bounding boxes)
proc unreached_terms { net } {
  set wire [$net getWire]
  set points [expr { $wire == "NULL" ? {} : [wire_points $wire] }]
  set boxes {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    lappend boxes "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getName] [$bterm getBBox]
  }
  set missing {}
  foreach {name box} $boxes {
    set reached 0
    foreach point $points {
      lassign $point x y
      if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
        set reached 1
        break
      }
    }
    if { !$reached } {
      lappend missing $name
    }
  }
  return $missing
}

# Entries of DEF sections, as a dict of "SECTION name" and the entry's text
proc def_entries { path sections } {
  set entries [dict create]
  set handle [open $path]
  set section ""
  set name ""
  while { [gets $handle line] >= 0 } {
    if { $section == "" } {
      if { [regexp {^([A-Z]+) [0-9]+ ;} $line -> word] && $word in $sections } {
        set section $word
      }
      continue
    }
    if { $line == "END $section" } {
      set section ""
      continue
    }
    if { $name == "" } {
      if { ![regexp {^\s*- (\S+)} $line -> name] } {
        close $handle
        error "ECO route: $path, $section: cannot read the line '$line'"
      }
      set text ""
    }
    append text $line "\n"
    if { [string index [string trimright $line] end] == ";" } {
      dict set entries [list $section $name] $text
      set name ""
    }
  }
  close $handle
  return $entries
}

# Routing part of a NETS entry
proc def_routing { text } {
  set start [string first "+ ROUTED" $text]
  return [expr { $start < 0 ? "" : [string range $text $start end] }]
}

# Markers of the router's checker that touch a listed net, on the spliced
# design.  The checker runs on boxes around the listed nets' pins, 5 um wider,
# merged up to 50 um a side, since a run over the whole die ran out of memory
# beside the two databases.
proc listed_markers { block listed report } {
  set margin [expr { 5 * [$block getDbUnitsPerMicron] }]
  set largest [expr { 50 * [$block getDbUnitsPerMicron] }]
  set boxes {}
  dict for {name flag} $listed {
    set net [$block findNet $name]
    if { [$net getWire] == "NULL" } {
      continue
    }
    set box [$net getTermBBox]
    lappend boxes [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }

  # Overlapping boxes merged
  set merged 1
  while { $merged } {
    set merged 0
    set groups {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set joined 0
      for { set i 0 } { $i < [llength $groups] } { incr i } {
        lassign [lindex $groups $i] gx0 gy0 gx1 gy1
        set union [list [expr { min($x0, $gx0) }] [expr { min($y0, $gy0) }] \
          [expr { max($x1, $gx1) }] [expr { max($y1, $gy1) }]]
        lassign $union ux0 uy0 ux1 uy1
        if {
          $x0 <= $gx1 && $x1 >= $gx0 && $y0 <= $gy1 && $y1 >= $gy0
          && $ux1 - $ux0 <= $largest && $uy1 - $uy0 <= $largest
        } {
          lset groups $i $union
          set joined 1
          set merged 1
          break
        }
      }
      if { !$joined } {
        lappend groups $box
      }
    }
    set boxes $groups
  }

  set markers [dict create]
  foreach box $boxes {
    file delete -force $report
    drt::check_drc -output_file $report -box $box
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach index [lsearch -all $lines "violation type:*"] {
      lassign [lrange $lines $index [expr { $index + 2 }]] type sources place
      foreach source [regexp -all -inline {\S+} $sources] {
        if { [string match "net:*" $source] && [dict exists $listed [string range $source 4 end]] } {
          dict set markers "[string range $type 16 end] [string trim $sources] [string trim $place]" 1
        }
      }
    }
  }
  return [dict keys $markers]
}

# Scratch session on the DEF
#
# Every net not listed becomes special, its wire turned into special wires of
# exactly its shapes, so that the router sees them as fixed and cannot move
# them.  The same on the .odb crashed, and an incremental route of the .odb
# stopped on DRT-1231 or moved neighbour wires and clock trunks.
if { [report_setting ECO_ROUTE_SESSION main] == "scratch" } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  if { [env_var_exists_and_non_empty ADDITIONAL_LEFS] } {
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
  }
  read_def $input_def
  set block [ord::get_db_block]

  set listed [dict create]
  foreach name [read_net_names $net_file] {
    dict set listed $name 1
  }

  set start [clock seconds]
  set held 0
  set held_shapes 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $listed [$net getName]] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      set swire [odb::dbSWire_create $net ROUTED]

      # Segments and vias
      set iterator [odb::dbWirePathItr]
      $iterator begin $wire
      while { [$iterator getNextPath $path] } {
        while { [$iterator getNextShape $path_shape] } {
          set shape [$path_shape cget -shape]
          if { [$shape isVia] } {
            set via [$shape getTechVia]
            if { $via == "NULL" } {
              set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
          } else {
            odb::dbSBox_create $swire [$shape getTechLayer] \
              [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          }
          incr held_shapes
        }
      }

      # Patches, which the path iterator skips
      set rects [wire_rects $wire]
      if { [llength $rects] } {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while { [set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
          if { $op in $point_ops } {
            lassign [$decoder getPoint] x y
          } elseif { $op == $::odb::dbWireDecoder_RECT } {
            set rects [lassign $rects rect]
            lassign $rect x1 y1 x2 y2
            odb::dbSBox_create $swire [$decoder getLayer] \
              [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }] NONE
            incr held_shapes
          }
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "ECO route: $held nets held as special, $held_shapes shapes, in\
    [expr { [clock seconds] - $start }] s"

  # Global and detailed routing of the listed nets
  source $::env(FASTROUTE_TCL)
  global_route -congestion_report_file $work_dir/scratch_congestion.rpt -verbose

  # The held wires cannot move, so violations that the first iterations leave
  # tend to stay: 15 after the third iteration and 14 after the 35th in one
  # trial.  The flow's 64 iterations would only delay the fallback.
  detailed_route -output_drc $drc_report -droute_end_iter [report_setting ECO_ROUTE_END_ITERATION 20] \
    -verbose 1

  write_db $scratch_odb
  write_def $scratch_def
  exit
}

# Main session on the .odb
set input_odb [report_setting ECO_ROUTE_INPUT_ODB]
set output_odb [report_setting ECO_ROUTE_OUTPUT_ODB]
set log_file [report_setting ECO_ROUTE_LOG]
require_file $input_odb database
file delete -force $output_odb $scratch_odb $scratch_def $drc_report
file mkdir $work_dir [file dirname $output_odb] [file dirname $log_file]
set log [open $log_file w]
proc log_line { text } {
  global log
  puts "ECO route: $text"
  puts $log $text
  flush $log
}
set start [clock seconds]

read_db $input_odb
set block [ord::get_db_block]

# The listed nets: present, and without wires
set names [read_net_names $net_file]
set listed [dict create]
set problems {}
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    lappend problems "$name is not in the database"
  } elseif { [$net getWire] != "NULL" || [llength [$net getSWires]] } {
    lappend problems "$name already has wires"
  } elseif { [$net getSigType] ni {SIGNAL CLOCK} } {
    lappend problems "$name is a [$net getSigType] net"
  }
  dict set listed $name 1
}

# Every other net with two or more pins must already be routed
foreach net [$block getNets] {
  if { [dict exists $listed [$net getName]] || [$net isSpecial] } {
    continue
  }
  set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  if { $pins >= 2 && [$net getWire] == "NULL" } {
    lappend problems "[$net getName] ($pins pins) is not listed and has no wire"
  }
}
if { [llength $problems] } {
  foreach problem [lrange $problems 0 19] {
    log_line $problem
  }
  error "ECO route: [llength $problems] problems with the input and the net list"
}
log_line "input $input_odb"
log_line "[llength $names] nets to route, from $net_file"

write_def $input_def

# Scratch session, in a process of its own
set ::env(ECO_ROUTE_SESSION) scratch
set scratch_start [clock seconds]
if {
  [catch {
    exec {*}$::env(OPENROAD_CMD) -no_splash [info script] >@ stdout 2>@ stderr
  } message]
} {
  log_line "the scratch session failed: $message"
  error "ECO route: the scratch session failed"
}
unset ::env(ECO_ROUTE_SESSION)
log_line "scratch session (DEF, held nets special, global and detailed route):\
  [expr { [clock seconds] - $scratch_start }] s"

# The router's verdict
require_file $scratch_odb "routed scratch database"
set handle [open $drc_report]
set drc_lines [split [read $handle] "\n"]
close $handle
set violations [llength [lsearch -all $drc_lines "violation type:*"]]
log_line "detailed router: $violations violations ($drc_report)"
if { $violations > 0 } {
  foreach line [lrange $drc_lines 0 29] {
    log_line "  $line"
  }
  error "ECO route: the held route is not clean; route every signal and clock net again instead"
}

# Splice the routed nets into the design.  Both databases come from the same
# LEFs, so layers and vias are found by name; junctions are renumbered as
# the wire is written again.
set scratch_db [odb::dbDatabase_create]
odb::read_db $scratch_db $scratch_odb
set scratch_block [[$scratch_db getChip] getBlock]
set tech [ord::get_db_tech]
set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]
set path_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
set problems {}
foreach name $names {
  set source [$scratch_block findNet $name]
  set net [$block findNet $name]
  set source_wire [$source getWire]
  set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  if { $source_wire == "NULL" } {
    if { $pins >= 2 } {
      lappend problems "$name was not routed"
    }
    continue
  }
  set rects [wire_rects $source_wire]
  set junctions [dict create]
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  $decoder begin $source_wire
  while { [set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $op in $path_ops } {
      set layer [$tech findLayer [[$decoder getLayer] getName]]
      set type [$decoder getWireType]
      set rule {}
      if { [$decoder peek] == $::odb::dbWireDecoder_RULE } {
        $decoder next
        set source_rule [$decoder getRule]
        set ndr [$block findNonDefaultRule [[$source_rule getNonDefaultRule] getName]]
        set rule [$ndr getLayerRule $layer]
      }
      if { $op == $::odb::dbWireDecoder_PATH } {
        $encoder newPath $layer $type {*}$rule
      } else {
        set junction [dict get $junctions [$decoder getJunctionValue]]
        if { $op == $::odb::dbWireDecoder_JUNCTION } {
          $encoder newPath $junction $type {*}$rule
        } elseif { $op == $::odb::dbWireDecoder_SHORT } {
          $encoder newPathShort $junction $layer $type {*}$rule
        } else {
          $encoder newPathVirtualWire $junction $layer $type {*}$rule
        }
      }
    } elseif { $op == $::odb::dbWireDecoder_POINT } {
      dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
    } elseif { $op == $::odb::dbWireDecoder_POINT_EXT } {
      dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
    } elseif { $op == $::odb::dbWireDecoder_TECH_VIA } {
      set via [$tech findVia [[$decoder getTechVia] getName]]
      dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
    } elseif { $op == $::odb::dbWireDecoder_VIA } {
      set via [$block findVia [[$decoder getVia] getName]]
      if { $via == "NULL" } {
        error "ECO route: via [[$decoder getVia] getName] of $name is not in the design"
      }
      dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
    } elseif { $op == $::odb::dbWireDecoder_RECT } {
      set rects [lassign $rects rect]
      $encoder addRect {*}$rect
    } elseif { $op == $::odb::dbWireDecoder_ITERM } {
      set iterm [$decoder getITerm]
      $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
    } elseif { $op == $::odb::dbWireDecoder_BTERM } {
      $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
    } else {
      error "ECO route: unexpected wire opcode $op in $name"
    }
  }
  $encoder end

  set missing [unreached_terms $net]
  if { [llength $missing] } {
    lappend problems "$name does not reach [join [lrange $missing 0 4] {, }]"
  }
  log_line [format "  %-40s %3d pins%s" $name $pins \
    [expr { [$net getNonDefaultRule] == "NULL" ? "" : ", rule [[$net getNonDefaultRule] getName]" }]]
}
odb::dbDatabase_destroy $scratch_db
log_line "[llength $names] nets routed"
if { [llength $problems] } {
  foreach problem [lrange $problems 0 19] {
    log_line $problem
  }
  error "ECO route: [llength $problems] routed nets are incomplete"
}

# The router's checker on the spliced design.  The scratch router does not
# check corner spacing against special wires, so the spliced design, where
# every net is a plain one again, goes through the checker as well.
set check_start [clock seconds]
set markers [listed_markers $block $listed $work_dir/check_drc.rpt]
log_line "checker on the spliced design: [llength $markers] markers on the listed nets,\
  [expr { [clock seconds] - $check_start }] s"
if { [llength $markers] } {
  foreach marker [lrange $markers 0 19] {
    log_line "  $marker"
  }
  error "ECO route: the held route is not clean; route every signal and clock net again instead"
}

# Held wires: the DEF written now against the input's, entry by entry, and the
# routed nets against the scratch session's routing
set output_def $work_dir/output.def
write_def $output_def
set sections {COMPONENTS PINS SPECIALNETS NETS}
set before [def_entries $input_def $sections]
set after [def_entries $output_def $sections]
set routed [def_entries $scratch_def NETS]
set changed {}
set compared 0
set held_nets 0
dict for {key text} $before {
  lassign $key section name
  if { $section == "NETS" && [dict exists $listed $name] } {
    if { [def_routing [dict get $after $key]] != [def_routing [dict get $routed $key]] } {
      lappend changed "$name: routing differs from the scratch session's"
    }
    continue
  }
  incr compared
  if { $section == "NETS" } {
    incr held_nets
  }
  if { ![dict exists $after $key] } {
    lappend changed "$section $name is missing"
  } elseif { [dict get $after $key] != $text } {
    lappend changed "$section $name differs"
  }
}
foreach key [dict keys $after] {
  if { ![dict exists $before $key] } {
    lappend changed "[join $key] is new"
  }
}
log_line "held wires: $compared DEF entries compared (COMPONENTS, PINS, SPECIALNETS, and\
  $held_nets NETS not listed), [llength $changed] differ"
if { [llength $changed] } {
  foreach line [lrange $changed 0 19] {
    log_line "  $line"
  }
  error "ECO route: wires outside the listed nets changed"
}

write_db $output_odb
log_line "output $output_odb, [expr { [clock seconds] - $start }] s in all"
close $log
