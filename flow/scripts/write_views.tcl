# Hand-off views of the block, one step a session (VIEW_STEP: abstract, corner or sdc)
source $::env(FLOW_DIR)/scripts/report_util.tcl

set step [report_setting VIEW_STEP]
set odb_file [report_setting REPORT_ODB]
set views [report_setting VIEWS_DIR]
set design [report_setting DESIGN_NAME]
require_file $odb_file database
file mkdir $views
set source_line "from [file normalize $odb_file]"

# Paths through a port, one transition, latest and earliest
proc port_paths { from_to port transition } {
  return [find_timing_paths -path_delay min_max -${transition}_$from_to $port -group_path_count 100 -endpoint_path_count 1]
}

proc side_of { ends side } {
  return [lmap end $ends { expr { [$end min_max] == $side ? $end : [continue] } }]
}

proc worst_slack { ends } {
  set worst ""
  foreach end $ends {
    set slack [expr { 1e12 * [$end slack] }]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc extreme_arrival { ends side } {
  set found ""
  foreach end $ends {
    set arrival [expr { 1e12 * [$end data_arrival_time] }]
    if { $found == "" || ($side == "max" && $arrival > $found) || ($side == "min" && $arrival < $found) } {
      set found $arrival
    }
  }
  return $found
}

# A load set after the parasitics were first reduced reaches no delay until
# they are read again
proc apply_load { load ports spef } {
  set_load $load $ports
  read_spef $spef
}

# One characterization point: setup and hold margins of the inputs at their
# pins, clock-to-output arrivals and slews of the outputs, and the insertion
# delay of each clock, all timed from time zero at the ports
proc characterize { inputs outputs port_clock clock_sinks fall_time } {
  set point {}
  foreach port $inputs {
    set name [get_full_name $port]
    set clock [dict get $port_clock $name]
    set period [to_ps [get_property [get_clocks $clock] period]]
    foreach transition {rise fall} {
      set ends [port_paths from $port $transition]
      foreach end $ends {
        if { [get_name [get_property $end startpoint_clock]] != $clock || [get_name [$end target_clk]] != $clock } {
          error "a path from $name is timed between [get_name [get_property $end startpoint_clock]] and [get_name [$end target_clk]]"
        }
      }
      set setup_slack [worst_slack [side_of $ends max]]
      set hold_slack [worst_slack [side_of $ends min]]
      if { $setup_slack == "" || $hold_slack == "" } {
        error "no $transition path from $name"
      }
      dict set point $name,setup,$transition [expr { $period - $setup_slack }]
      dict set point $name,hold,$transition [expr { -$hold_slack }]
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      set ends [port_paths to $port $transition]
      set late [extreme_arrival [side_of $ends max] max]
      set early [extreme_arrival [side_of $ends min] min]
      if { $late == "" || $early == "" } {
        error "no $transition path to $name"
      }
      dict set point $name,late,$transition $late
      dict set point $name,early,$transition $early
      dict set point $name,late_slew,$transition [get_property $port slew_max_$transition]
      dict set point $name,early_slew,$transition [get_property $port slew_min_$transition]
    }
  }
  dict for {clock pins} $clock_sinks {
    foreach transition {rise fall} {
      set edge [expr { $transition == "rise" ? 0.0 : [dict get $fall_time $clock] }]
      set late [lmap pin $pins { to_ps [get_property $pin arrival_max_$transition] }]
      set early [lmap pin $pins { to_ps [get_property $pin arrival_min_$transition] }]
      dict set point $clock,max_tree,$transition [expr { [tcl::mathfunc::max {*}$late] - $edge }]
      dict set point $clock,min_tree,$transition [expr { [tcl::mathfunc::min {*}$early] - $edge }]
    }
  }
  return $point
}

proc driver_at { pin_driver name what side transition } {
  return [dict get $pin_driver $name,$what,$side,$transition]
}

# Table lookup as a timer does it: linear in each index, extrapolated beyond the ends
proc lookup_index { index value } {
  set at 1
  while { $at < [llength $index] - 1 && $value > [lindex $index $at] } {
    incr at
  }
  set low [lindex $index [expr { $at - 1 }]]
  return [list [expr { $at - 1 }] [expr { double($value - $low) / ([lindex $index $at] - $low) }]]
}

proc lookup { index_1 index_2 rows x y } {
  lassign [lookup_index $index_1 $x] row share_1
  set values {}
  foreach line [lrange $rows $row [expr { $row + 1 }]] {
    if { [llength $index_2] == 0 } {
      lappend values [lindex $line 0]
      continue
    }
    lassign [lookup_index $index_2 $y] column share_2
    set first [lindex $line $column]
    lappend values [expr { $first + $share_2 * ([lindex $line [expr { $column + 1 }]] - $first) }]
  }
  lassign $values first second
  return [expr { $first + $share_1 * ($second - $first) }]
}

# Setup view and hold view of one corner.  Both carry the same setup and hold
# constraints and clock tree paths; the setup view has the latest
# clock-to-output and the largest pin loads, the hold view the earliest and
# the smallest.
proc write_model { directory stage model } {
  dict with model {}
  foreach {view side} [list $directory/${design}_$corner.lib max $directory/${design}_${corner}_min.lib min] {
    set library [file rootname [file tail $view]]
    set arrival [dict get {max late min early} $side]
    set lines {}
    lappend lines "/* Generated by flow/scripts/write_views.tcl $source_line, $corner corner, mode SDC [file tail $mode_sdc]: $stage, clock-to-output at the [dict get {max latest min earliest} $side] arrival */"
    lappend lines "library ($library) \{"
    lappend lines "  delay_model : table_lookup;"
    lappend lines "  time_unit : \"1ps\";"
    lappend lines "  voltage_unit : \"1V\";"
    lappend lines "  current_unit : \"1mA\";"
    lappend lines "  pulling_resistance_unit : \"1kohm\";"
    lappend lines "  leakage_power_unit : \"1pW\";"
    lappend lines "  capacitive_load_unit (1, fF);"
    foreach key {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
      lappend lines "  $key : 50;"
    }
    foreach key {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} {
      lappend lines "  $key : 10;"
    }
    foreach key {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} {
      lappend lines "  $key : 90;"
    }
    lappend lines "  slew_derate_from_library : 1.0;"
    lappend lines {*}$nominal
    lappend lines "  lu_table_template (constraint) \{"
    lappend lines "    variable_1 : related_pin_transition;"
    lappend lines "    variable_2 : constrained_pin_transition;"
    lappend lines "    index_1 (\"[join $clock_slews {, }]\");"
    lappend lines "    index_2 (\"[join $data_slews {, }]\");"
    lappend lines "  \}"
    lappend lines "  lu_table_template (delay) \{"
    lappend lines "    variable_1 : input_net_transition;"
    lappend lines "    variable_2 : total_output_net_capacitance;"
    lappend lines "    index_1 (\"[join $clock_slews {, }]\");"
    lappend lines "    index_2 (\"[join $loads {, }]\");"
    lappend lines "  \}"
    lappend lines "  lu_table_template (tree) \{"
    lappend lines "    variable_1 : input_net_transition;"
    lappend lines "    index_1 (\"[join $clock_slews {, }]\");"
    lappend lines "  \}"
    dict for {bus width} $widths {
      lappend lines "  type ($bus) \{" "    base_type : array;" "    data_type : bit;" "    bit_width : $width;" \
        "    bit_from : [expr { $width - 1 }];" "    bit_to : 0;" "  \}"
    }
    lappend lines "  cell ($design) \{"
    lappend lines "    area : [format %.3f $area];"
    lappend lines "    interface_timing : true;"
    lappend lines "    dont_touch : true;"

    set open_bus ""
    foreach name $names {
      set port [get_ports $name]
      set direction [sta::port_direction $port]
      set bus ""
      regexp {^(\w+)\[\d+\]$} $name match bus
      if { $bus != $open_bus } {
        if { $open_bus != "" } {
          lappend lines "    \}"
        }
        if { $bus != "" } {
          lappend lines "    bus ($bus) \{" "      bus_type : $bus;" "      direction : $direction;"
        }
        set open_bus $bus
      }
      set indent [expr { $bus == "" ? "    " : "      " }]
      lappend lines "${indent}pin (\"$name\") \{"
      lappend lines "$indent  direction : $direction;"
      if { $direction == "input" } {
        lappend lines "$indent  capacitance : [format %.4f [dict get $capacitance $name,$side]];"
      }
      if { [dict exists $clock_ports $name] } {
        set clock [dict get $clock_ports $name]
        lappend lines "$indent  clock : true;"
        foreach kind {min max} {
          lappend lines "$indent  timing () \{" "$indent    timing_type : ${kind}_clock_tree_path;" "$indent    timing_sense : positive_unate;"
          foreach transition {rise fall} {
            lappend lines [liberty_table "$indent    " cell_$transition tree [list $clock_slews] \
                             [list [dict get $arcs $clock,${kind}_tree,$transition]]]
          }
          lappend lines "$indent  \}"
        }
      } elseif { [dict exists $port_clock $name] && $direction == "input" } {
        foreach check {setup hold} {
          lappend lines "$indent  timing () \{" "$indent    related_pin : \"[dict get $port_clock $name]\";" "$indent    timing_type : ${check}_rising;"
          foreach transition {rise fall} {
            set rows [table_rows [dict get $arcs $name,$check,$transition] [llength $data_slews]]
            lappend lines [liberty_table "$indent    " ${transition}_constraint constraint [list $clock_slews $data_slews] $rows]
          }
          lappend lines "$indent  \}"
        }
      } elseif { [dict exists $port_clock $name] } {
        lappend lines "$indent  timing () \{" "$indent    related_pin : \"[dict get $port_clock $name]\";" "$indent    timing_type : rising_edge;"
        foreach transition {rise fall} {
          foreach {table key} [list cell_$transition $arrival ${transition}_transition ${arrival}_slew] {
            set rows [table_rows [dict get $arcs $name,$key,$transition] [llength $loads]]
            lappend lines [liberty_table "$indent    " $table delay [list $clock_slews $loads] $rows]
          }
        }
        lappend lines "$indent  \}"
      }
      lappend lines "$indent\}"
    }
    if { $open_bus != "" } {
      lappend lines "    \}"
    }
    lappend lines "  \}" "\}"
    set channel [open $view w]
    puts $channel [join $lines \n]
    close $channel
    puts "Views: $view written, [llength $names] pins"
  }
}

# Values taken clock slew by clock slew, as rows of a table
proc table_rows { values columns } {
  set rows {}
  for {set start 0} {$start < [llength $values]} {incr start $columns} {
    lappend rows [lrange $values $start [expr { $start + $columns - 1 }]]
  }
  return $rows
}

# Liberty table body: rows of values, one index or two
proc liberty_table { indent kind template indices rows } {
  set lines [list "$indent$kind ($template) \{"]
  set number 1
  foreach index $indices {
    lappend lines "$indent  index_$number (\"[join [lmap value $index { format %.4f $value }] {, }]\");"
    incr number
  }
  set texts [lmap row $rows { format {"%s"} [join [lmap value $row { format %.4f $value }] {, }] }]
  lappend lines "$indent  values ([join $texts ", \\\n$indent    "]);"
  lappend lines "$indent\}"
  return [join $lines \n]
}
switch -- $step {
  abstract {
    read_db $odb_file
    set block [ord::get_db_block]

    # LEF abstract
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    stamp_file $views/$design.lef "# Generated by flow/scripts/write_views.tcl $source_line"

    # Netlists: without supplies and physical-only cells, and with both for LVS
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set type [$master getType]
        if { $type == "CORE_SPACER" || $type == "CORE_WELLTAP" || [string match ENDCAP* $type] } {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $views/$design.v
    stamp_file $views/$design.v "// Generated by flow/scripts/write_views.tcl $source_line"
    write_verilog -include_pwr_gnd $views/${design}_pg.v
    stamp_file $views/${design}_pg.v "// Generated by flow/scripts/write_views.tcl $source_line"
  }

  corner {
    set corner [report_setting VIEW_CORNER]
    set mode_sdc [report_setting VIEW_SDC]
    require_file $mode_sdc SDC
    read_corner_liberty $corner
    read_db $odb_file
    set block [ord::get_db_block]

    # Parasitics, extracted.  The kit has one set of extraction rules, so both
    # corners get the same SPEF content; each is still written by its own
    # corner's session.
    set spef $views/${design}_$corner.spef
    file delete -force $spef
    set routed [routed_net_count $block]
    if { $routed == 0 } {
      error "the database has no routes, and the timing models are characterized on extracted parasitics only"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    set spefs [list "" $spef]
    puts "Views: $routed routed nets extracted into $spef"

    # Mode SDC without its port constraints, which the characterization below
    # replaces: a driving cell would take precedence over set_input_transition,
    # and a port delay with a reference pin cannot be unset.
    set channel [open $mode_sdc r]
    set text [read $channel]
    close $channel
    set kept {}
    set dropped 0
    foreach line [split $text \n] {
      if { [regexp {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay|set_clock_uncertainty)\M} $line] } {
        if { [string index [string trimright $line] end] == "\\" } {
          error "a port constraint continues over several lines in $mode_sdc"
        }
        incr dropped
        continue
      }
      lappend kept $line
    }
    set sdc_file [report_setting VIEW_WORK]/[file rootname [file tail $mode_sdc]]_model.sdc
    file mkdir [file dirname $sdc_file]
    set channel [open $sdc_file w]
    puts $channel "# Generated by flow/scripts/write_views.tcl from $mode_sdc without port constraints and uncertainties"
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "Views: $dropped port constraint and uncertainty lines left out of $sdc_file"
    puts "Views: parasitics [read_timing $sdc_file $spefs]"
    # ring_clk and clk share no period, and every path search would say so
    suppress_message STA 1010

    # Clock of each port: the clock of the registers that it meets, with setup
    # and hold both timed.  Ports timed against no single clock get no arcs:
    # the asynchronous resets (no hold) and the case-analysis constants.
    set clock_ports {}
    set sources {}
    foreach clock [all_clocks] {
      foreach source [$clock sources] {
        dict set clock_ports [get_full_name $source] [get_name $clock]
        lappend sources $clock
      }
    }
    set candidates {}
    foreach port [concat [all_inputs] [all_outputs]] {
      if { ![dict exists $clock_ports [get_full_name $port]] && [sta::port_direction $port] in {input output} } {
        lappend candidates $port
      }
    }
    foreach clock $sources {
      foreach port $candidates {
        if { [sta::port_direction $port] == "input" } {
          set_input_delay 0 -clock $clock -add_delay $port
        } else {
          set_output_delay 0 -clock $clock -add_delay $port
        }
      }
    }
    set port_clock {}
    set untimed {}
    foreach port $candidates {
      set name [get_full_name $port]
      set option [expr { [sta::port_direction $port] == "input" ? "-from" : "-to" }]
      set timed {}
      foreach side {max min} {
        foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
          set launch [get_property $end startpoint_clock]
          if { [$end is_unconstrained] || $launch == "" || $launch == "NULL" || [get_name $launch] != [get_name [$end target_clk]] } {
            continue
          }
          dict set timed [get_name $launch] $side 1
        }
      }
      set clocks [lmap clock [dict keys $timed] { expr { [dict size [dict get $timed $clock]] == 2 ? $clock : [continue] } }]
      if { [llength $clocks] == 0 } {
        lappend untimed $name
      } elseif { [llength $clocks] > 1 } {
        error "$name is timed against several clocks: $clocks"
      } else {
        dict set port_clock $name [lindex $clocks 0]
      }
    }
    puts "Views: [dict size $port_clock] clocked ports; no arcs for [llength $untimed]: $untimed"
    set feedthrough [find_timing_paths -from [all_inputs] -to [all_outputs] -path_delay max -unconstrained]
    if { [llength $feedthrough] } {
      error "the block has a path from [get_full_name [[$feedthrough startpoint] pin]] straight to an output, which the model does not describe"
    }

    # Characterization constraints: every clocked port at time zero of its
    # clock at the block's pin, and no uncertainty, which the top adds.  The
    # SDC's derates stay, so the arcs carry the block's on-chip variation.
    set data_inputs {}
    set data_outputs {}
    foreach clock $sources {
      unset_input_delay -clock $clock [all_inputs]
      unset_output_delay -clock $clock [all_outputs]
    }
    dict for {name clock} $port_clock {
      set port [get_ports $name]
      if { [sta::port_direction $port] == "input" } {
        set_input_delay 0 -clock [get_clocks $clock] $port
        lappend data_inputs $port
      } else {
        set_output_delay 0 -clock [get_clocks $clock] $port
        lappend data_outputs $port
      }
    }
    set clock_pins [lmap name [dict keys $clock_ports] { get_ports $name }]

    # Sinks of each clock, with the time of its falling edge
    set clock_sinks {}
    set fall_time {}
    foreach clock $sources {
      set name [get_name $clock]
      dict set fall_time $name [expr { [to_ps [get_property $clock period]] / 2 }]
      dict set clock_sinks $name {}
    }
    if { [regexp -- {-waveform} $text] } {
      error "$mode_sdc gives a clock its own waveform, which the clock tree paths below do not handle"
    }
    foreach pin [lmap sink [clock_sink_pins $block] { lindex $sink 0 }] {
      foreach clock [get_property $pin clocks] {
        if { [dict exists $clock_sinks [get_name $clock]] } {
          dict lappend clock_sinks [get_name $clock] $pin
        }
      }
    }

    # Table indices: clock pin slew, data pin slew, output load.  The data slews
    # and loads move together, since no input reaches an output.
    set clock_slews [report_setting VIEW_CLOCK_SLEWS {20 50 100}]
    set data_slews [report_setting VIEW_DATA_SLEWS {5 10 20 40 80}]
    set loads [report_setting VIEW_LOADS {1 2.5 5 10 20}]
    if { [llength $data_slews] != [llength $loads] } {
      error "VIEW_DATA_SLEWS and VIEW_LOADS must have as many points"
    }
    set points {}
    foreach data_slew $data_slews load $loads {
      set_input_transition $data_slew $data_inputs
      apply_load $load $data_outputs $spef
      foreach clock_slew $clock_slews {
        set_input_transition $clock_slew $clock_pins
        dict set points $clock_slew,$load [characterize $data_inputs $data_outputs $port_clock $clock_sinks $fall_time]
      }
      puts "Views: characterized at data slew $data_slew ps and load $load fF"
    }
    set arcs {}
    foreach clock_slew $clock_slews {
      foreach load $loads {
        dict for {key value} [dict get $points $clock_slew,$load] {
          dict lappend arcs $key $value
        }
      }
    }
    # Clock tree paths depend on the clock slew alone
    dict for {key values} $arcs {
      if { [string match *_tree,* $key] } {
        dict set arcs $key [lmap row [table_rows $values [llength $data_slews]] { lindex $row 0 }]
      }
    }

    # Anchor: the same times with the mode's driving cell on every input and
    # its load on every output.  An ideal ramp at a port is not what a driver
    # gives: into the clock port's long wire it comes out about 14 ps later at
    # the sinks at SS.  Each table is shifted below so that, with the top's
    # timer computing the same driver into the pin capacitance, it gives these.
    if { ![regexp -line {^\s*set_driving_cell\s+(.*)\s+\[all_inputs\]\s*$} $text match driver]
         || ![regexp -line {^\s*set_load\s+(\S+)\s+\[all_outputs\]\s*$} $text match budget_load] } {
      error "$mode_sdc has no set_driving_cell on all inputs or no set_load on all outputs"
    }
    set_driving_cell {*}$driver [concat $clock_pins $data_inputs]
    apply_load $budget_load $data_outputs $spef
    set anchor [characterize $data_inputs $data_outputs $port_clock $clock_sinks $fall_time]

    # Flat arrivals at the outputs at the ends of the load index, for the views check
    set flat_file [report_setting VIEW_WORK]/${design}_${corner}_arrivals.txt
    set flat_lines [list "# Generated by flow/scripts/write_views.tcl $source_line, $corner corner: the technology and cell LEFs, the corner's cell libraries, and output arrivals with set_driving_cell $driver on the inputs (ps, fF)"]
    lappend flat_lines "technology\t[file normalize $::env(TECH_LEF)]"
    foreach file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      lappend flat_lines "lef\t[file normalize $file]"
    }
    foreach file $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) {
      lappend flat_lines "library\t[file normalize $file]"
    }
    foreach load [lsort -real -unique [list [lindex $loads 0] $budget_load [lindex $loads end]]] {
      apply_load $load $data_outputs $spef
      set point [expr { $load == $budget_load ? $anchor : [characterize {} $data_outputs $port_clock {} $fall_time] }]
      foreach port $data_outputs {
        foreach transition {rise fall} {
          set name [get_full_name $port]
          lappend flat_lines [format "arrival\t%s\t%s\t%s\t%.4f\t%.4f" $name $load $transition \
                                [dict get $point $name,late,$transition] [dict get $point $name,early,$transition]]
        }
      }
    }
    set channel [open $flat_file w]
    puts $channel [join $flat_lines \n]
    close $channel
    puts "Views: flat output arrivals in $flat_file"

    # Pin capacitance: the whole port net, wire and gates, as the top's driver sees it
    set capacitance {}
    foreach port [concat $clock_pins $data_inputs [lmap name $untimed { get_ports $name }]] {
      set name [get_full_name $port]
      if { [sta::port_direction $port] != "input" } {
        continue
      }
      set net [sta::find_net $name]
      if { $net == "NULL" } {
        error "no net named after the input $name"
      }
      foreach side {min max} {
        dict set capacitance $name,$side [expr { [$net capacitance [sta::cmd_scene] $side] / 1e-15 }]
      }
    }

    # Liberty header, from the corner's first cell library
    set first [lindex $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) 0]
    set channel [open [expr { [file extension $first] == ".gz" ? "|gzip -dc $first" : $first }] r]
    set header [read $channel 20000]
    catch { close $channel }
    set nominal {}
    foreach key {nom_process nom_temperature nom_voltage} {
      if { ![regexp "$key\\s*:\\s*(\[-0-9.eE\]+)\\s*;" $header match value] } {
        error "no $key in $first"
      }
      lappend nominal "  $key : $value;"
    }

    # Buses
    set widths {}
    foreach port [concat $clock_pins $data_inputs $data_outputs [lmap name $untimed { get_ports $name }]] {
      if { [regexp {^(\w+)\[(\d+)\]$} [get_full_name $port] match bus bit] } {
        dict set widths $bus [expr { max([dict exists $widths $bus] ? [dict get $widths $bus] : 0, $bit + 1) }]
      }
    }

    # Views of the ideal ramps first, for the pin session below
    set die [$block getDieArea]
    set model [dict create design $design corner $corner source_line $source_line mode_sdc $mode_sdc \
                 area [expr { [$die dx] * [$die dy] / double([$block getDbUnitsPerMicron])**2 }] nominal $nominal \
                 widths $widths clock_slews $clock_slews data_slews $data_slews loads $loads \
                 names [lsort -dictionary [concat [lmap port [concat $clock_pins $data_inputs $data_outputs] { get_full_name $port }] $untimed]] \
                 port_clock $port_clock clock_ports $clock_ports capacitance $capacitance arcs $arcs]
    set work [report_setting VIEW_WORK]/pins_$corner
    file mkdir $work
    write_model $work "ideal ramps at the ports, before the shift to the driver" $model

    # Driver at the model's pins as the top's timer computes it: the mode's
    # driving cell into the pin capacitance as a lumped load.  It runs in an
    # OpenROAD session of its own, on a netlist that holds the block as one
    # cell with the LEF abstract and the views above.
    if { ![regexp -line {^\s*set_timing_derate\s+-early\s+-cell_delay\s+-net_delay\s+(\S+)\s*$} $text match early_derate]
         || ![regexp -line {^\s*set_timing_derate\s+-late\s+-cell_delay\s+-net_delay\s+(\S+)\s*$} $text match late_derate] } {
      error "$mode_sdc has no early and late derate on cells and nets"
    }
    require_file $views/$design.lef "LEF abstract (make views-abstract)"
    set buses {}
    foreach port [concat $clock_pins $data_inputs $data_outputs [lmap name $untimed { get_ports $name }]] {
      set name [get_full_name $port]
      set base [regsub {\[\d+\]$} $name ""]
      dict set buses $base [sta::port_direction $port]
    }
    set channel [open $work/harness.v w]
    puts $channel "module ${design}_pins ([join [dict keys $buses] {, }]);"
    dict for {base direction} $buses {
      set range [expr { [dict exists $widths $base] ? "\[[expr { [dict get $widths $base] - 1 }]:0\] " : "" }]
      puts $channel "  $direction $range$base;"
    }
    puts $channel "  $design u_block ([join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] {, }]);"
    puts $channel "endmodule"
    close $channel
    set channel [open $work/harness.tcl w]
    puts $channel "read_lef $::env(TECH_LEF)"
    puts $channel "read_lef $views/$design.lef"
    foreach file $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) {
      puts $channel "read_liberty $file"
    }
    puts $channel "read_liberty -max $work/${design}_$corner.lib"
    puts $channel "read_liberty -min $work/${design}_${corner}_min.lib"
    puts $channel "read_verilog $work/harness.v"
    puts $channel "link_design ${design}_pins"
    dict for {name clock} $clock_ports {
      puts $channel "create_clock -name $clock -period [to_ps [get_property [get_clocks $clock] period]] \[get_ports $name\]"
    }
    puts $channel "set_propagated_clock \[all_clocks\]"
    puts $channel "set_timing_derate -early -cell_delay -net_delay $early_derate"
    puts $channel "set_timing_derate -late -cell_delay -net_delay $late_derate"
    puts $channel "set_timing_derate -early -cell_delay -cell_check 1.0 \[get_cells u_block\]"
    puts $channel "set_timing_derate -late -cell_delay -cell_check 1.0 \[get_cells u_block\]"
    puts $channel "set_driving_cell $driver \[all_inputs\]"
    foreach port $data_inputs {
      puts $channel "set_input_delay 0 -clock [dict get $port_clock [get_full_name $port]] \[get_ports \{[get_full_name $port]\}\]"
    }
    puts $channel "report_checks -path_delay max -format end > /dev/null"
    puts $channel {foreach port [all_inputs] {
  set pin [get_pins u_block/[get_full_name $port]]
  set values {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend values [get_property $pin $property]
  }
  puts "driver\t[get_full_name $port]\t[join $values \t]"
}}
    close $channel
    set output [exec openroad -no_splash -no_init -threads 1 -exit $work/harness.tcl 2>@1]
    set pin_driver {}
    foreach line [split $output \n] {
      set fields [split $line \t]
      if { [lindex $fields 0] != "driver" || [llength $fields] != 10 } {
        continue
      }
      set name [lindex $fields 1]
      foreach what {arrival slew} values [list [lrange $fields 2 5] [lrange $fields 6 9]] {
        foreach key {max,rise max,fall min,rise min,fall} value $values {
          if { ![string is double -strict $value] } {
            error "the pin session gave '$value' for the $what at $name"
          }
          dict set pin_driver $name,$what,$key [to_ps $value]
        }
      }
    }
    foreach port [concat $clock_pins $data_inputs] {
      if { ![dict exists $pin_driver [get_full_name $port],arrival,max,rise] } {
        error "the pin session gave no driver arrival at [get_full_name $port]:\n$output"
      }
    }

    # Shift each table by the anchor's difference at the driver's slews
    set clock_pin_of {}
    dict for {name clock} $clock_ports {
      dict set clock_pin_of $clock $name
    }
    set shifts {}
    foreach clock [dict keys $clock_pin_of] {
      set pin [dict get $clock_pin_of $clock]
      foreach transition {rise fall} {
        set edge [expr { $transition == "rise" ? 0.0 : [dict get $fall_time $clock] }]
        foreach {kind side} {max_tree max min_tree min} {
          set key $clock,$kind,$transition
          set values [dict get $arcs $key]
          set exact [expr { [dict get $anchor $key] - ([driver_at $pin_driver $pin arrival $side $transition] - $edge) }]
          set ideal [lookup $clock_slews {} [lmap value $values { list $value }] [driver_at $pin_driver $pin slew $side $transition] 0]
          dict set arcs $key [lmap value $values { expr { $value + $exact - $ideal } }]
          dict set shifts $key [expr { $exact - $ideal }]
        }
      }
    }
    foreach port $data_inputs {
      set name [get_full_name $port]
      set pin [dict get $clock_pin_of [dict get $port_clock $name]]
      foreach transition {rise fall} {
        foreach {check data_side clock_side sign} {setup max min 1 hold min max -1} {
          set key $name,$check,$transition
          set exact [expr { [dict get $anchor $key] + $sign * ([driver_at $pin_driver $pin arrival $clock_side rise] - [driver_at $pin_driver $name arrival $data_side $transition]) }]
          set ideal [lookup $clock_slews $data_slews [table_rows [dict get $arcs $key] [llength $data_slews]] \
                       [driver_at $pin_driver $pin slew $clock_side rise] [driver_at $pin_driver $name slew $data_side $transition]]
          dict set arcs $key [lmap value [dict get $arcs $key] { expr { $value + $exact - $ideal } }]
          dict set shifts $key [expr { $exact - $ideal }]
        }
      }
    }
    foreach port $data_outputs {
      set name [get_full_name $port]
      set pin [dict get $clock_pin_of [dict get $port_clock $name]]
      foreach transition {rise fall} {
        foreach {kind side} {late max early min} {
          set key $name,$kind,$transition
          set exact [expr { [dict get $anchor $key] - [driver_at $pin_driver $pin arrival $side rise] }]
          set ideal [lookup $clock_slews $loads [table_rows [dict get $arcs $key] [llength $loads]] \
                       [driver_at $pin_driver $pin slew $side rise] $budget_load]
          dict set arcs $key [lmap value [dict get $arcs $key] { expr { $value + $exact - $ideal } }]
          dict set shifts $key [expr { $exact - $ideal }]
        }
      }
    }
    set channel [open [report_setting VIEW_WORK]/${design}_${corner}_shifts.txt w]
    puts $channel "# Generated by flow/scripts/write_views.tcl $source_line, $corner corner: shift of each table from the ideal ramp to the driver (ps)"
    dict for {key value} $shifts {
      puts $channel [format "%s\t%.4f" $key $value]
    }
    close $channel
    set values [lsort -real [dict values $shifts]]
    puts [format "Views: %d tables shifted to the driver by %.1f to %.1f ps" [dict size $shifts] [lindex $values 0] [lindex $values end]]

    # Views
    dict set model arcs $arcs
    write_model $views "characterized on the extracted layout with the SDC's derates and shifted to its driving cell" $model
    puts "Views: $views/${design}_$corner.lib and ${design}_${corner}_min.lib written"
  }

  sdc {
    set mode [report_setting VIEW_MODE]
    set sdc_file [report_setting VIEW_MODE_SDC]
    require_file $sdc_file SDC

    # Both corners, so that each reference pin is the one nearest the mean at
    # both, as in the flow and at sign-off
    define_corners slow fast
    foreach corner {slow fast} {
      foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
      }
    }
    read_db $odb_file
    set spefs {}
    foreach corner {slow fast} {
      if { [file isfile $views/${design}_$corner.spef] } {
        dict set spefs $corner $views/${design}_$corner.spef
      }
    }
    if { [dict size $spefs] != 2 } {
      puts "Views: WARNING: no SPEF of both corners in $views, so the reference pins are chosen without wire parasitics"
      set spefs {}
    }
    puts "Views: parasitics [read_timing $sdc_file $spefs]"
    write_sdc -no_timestamp $views/${design}_$mode.sdc
    stamp_file $views/${design}_$mode.sdc "# Generated by flow/scripts/write_views.tcl from [file tail $sdc_file] as read on [file tail $odb_file]"
  }

  default {
    error "VIEW_STEP must be abstract, corner or sdc, not '$step'"
  }
}
