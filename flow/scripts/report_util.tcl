# Helpers for the report and hand-off view scripts

proc report_setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  if { $default == "" } {
    error "$name is not set"
  }
  return $default
}

proc require_file { path what } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    error "$what $path is missing or empty"
  }
}

# One corner's standard cells and the typical macro views
proc read_corner_liberty { corner } {
  switch -- $corner {
    slow { set files $::env(SLOW_LIB_FILES) }
    fast { set files $::env(FAST_LIB_FILES) }
    default { error "corner must be slow or fast, not '$corner'" }
  }
  foreach file $files {
    read_liberty $file
  }
}

# Signal nets that carry detailed routing
proc routed_net_count { block } {
  set count 0
  foreach net [$block getNets] {
    if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
      incr count
    }
  }
  return $count
}

# Parasitics and constraints with the clock tree built.  A SPEF (a dict of corner
# and file, corner "" for a single-corner session) is read ahead of the SDC, as at
# sign-off, so that the SDC's reference pins see extracted clock arrivals.
# Estimates come after the SDC, because they need its clocks to find the clock nets.
# Returns a line for the report.
proc read_timing { sdc_file spefs } {
  dict for {corner spef} $spefs {
    require_file $spef SPEF
    if { $corner == "" } {
      read_spef $spef
    } else {
      read_spef -corner $corner $spef
    }
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  if { [dict size $spefs] } {
    return "extracted, [join [lmap spef [dict values $spefs] { file normalize $spef }] {, }]"
  }
  source $::env(LAYER_PARASITICS_FILE)
  if { [grt::have_routes] } {
    estimate_parasitics -global_routing
    set line "estimated from the global routes"
  } else {
    estimate_parasitics -placement
    set line "estimated from placement"
  }
  # A routed database read without its SPEF still times, but only on estimates.
  set routed [routed_net_count [ord::get_db_block]]
  if { $routed > 0 } {
    puts "WARNING: $routed nets are routed but no SPEF was given, so parasitics are $line"
    return "$line, although $routed nets are routed (give SPEF)"
  }
  return "$line (no detailed routes in the database)"
}

proc to_ps { value } {
  return [expr { $value * [sta::unit_scale time] / 1e-12 }]
}

# Prepend the generated-file line, in the file format's own comment syntax
# The result lines of a report: PASS with its figure, or FAIL and each failure
proc result_lines { failures {pass "Result: PASS"} } {
  set lines [list ""]
  if { [llength $failures] } {
    lappend lines "Result: FAIL"
    foreach failure $failures {
      lappend lines "  $failure"
    }
  } else {
    lappend lines $pass
  }
  return $lines
}

# Write a report's lines to its file and the log, and exit 1 when any check failed
proc finish_report { output lines failures } {
  file mkdir [file dirname $output]
  set channel [open $output w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  if { [llength $failures] } {
    exit 1
  }
}

proc stamp_file { path comment } {
  set channel [open $path r]
  set body [read $channel]
  close $channel
  set channel [open $path w]
  puts $channel $comment
  puts -nonewline $channel $body
  close $channel
}

# Clock sinks as {pin kind}: flop clock pins, then the macros' clock pins by their Liberty views
proc clock_sink_pins { block } {
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] getType] != "BLOCK" } {
      lappend sinks [list $pin flop]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "BLOCK" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set lib_pin [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]]
      if { [llength $lib_pin] == 1 && [get_property $lib_pin is_clock] } {
        if { [$iterm getNet] == "NULL" } {
          error "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        lappend sinks [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] macro]
      }
    }
  }
  return $sinks
}
