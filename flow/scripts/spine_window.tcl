# Latency window of the neighbours' spine clock, one corner a session
source $::env(FLOW_DIR)/scripts/report_util.tcl

set corner [report_setting SPINE_CORNER]
set odb_file [report_setting REPORT_ODB]
set sdc_file [report_setting SPINE_SDC]
set spef [report_setting REPORT_SPEF none]
set nominal [report_setting SPINE_LATENCY_PS 350]
set required_low [report_setting SPINE_REQUIRED_LOW_PS 345]
set required_high [report_setting SPINE_REQUIRED_HIGH_PS 355]
set output [report_setting SPINE_REPORT]
if { $spef == "none" } {
  error "the spine window needs extracted parasitics, give SPEF"
}
require_file $odb_file database
require_file $sdc_file SDC
require_file $spef SPEF

# Design and constraints
read_corner_liberty $corner
read_db $odb_file
set parasitics [read_timing $sdc_file [list "" $spef]]
set spine [get_clocks -quiet clk_spine]
if { [llength $spine] != 1 } {
  error "$sdc_file defines no clock clk_spine"
}

# Every path that clk_spine launches or captures, as {check direction port slack slope}.
# The slope is the change of slack per ps of spine latency: a launch by the
# spine loses setup and gains hold as it gets later, a capture the reverse.
proc spine_paths { spine } {
  set found {}
  foreach {side check} {max setup min hold} {
    # A search frees the path ends of the one before, so each is read at once.
    foreach end [find_timing_paths -from $spine -path_delay $side -group_path_count 100000 -endpoint_path_count 10] {
      if { [get_name [get_property $end endpoint_clock]] == "clk_spine" } {
        set direction through
        set port "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
        set slope 0
      } else {
        set direction input
        set port [get_full_name [get_property $end startpoint]]
        set slope [expr { $check == "setup" ? -1 : 1 }]
      }
      lappend found [list $check $direction $port [to_ps [get_property $end slack]] $slope]
    }
    foreach end [find_timing_paths -to $spine -path_delay $side -group_path_count 100000 -endpoint_path_count 10] {
      if { [get_name [get_property $end startpoint_clock]] == "clk_spine" } {
        continue
      }
      set port [get_full_name [get_property $end endpoint]]
      set slope [expr { $check == "setup" ? 1 : -1 }]
      lappend found [list $check output $port [to_ps [get_property $end slack]] $slope]
    }
  }
  return $found
}

# The worst slack of the spine's paths at a latency, with its check and port
proc spine_worst { spine latency } {
  set_clock_latency -source $latency $spine
  set worst ""
  foreach path [spine_paths $spine] {
    if { $worst == "" || [lindex $path 3] < [lindex $worst 3] } {
      set worst $path
    }
  }
  return $worst
}

# Ports and slacks as read.  The SDC must put the spine at the specified
# latency, or every bound below would be off by the difference.
set paths [spine_paths $spine]
if { [llength $paths] == 0 } {
  error "no port of [[ord::get_db_block] getName] is timed against clk_spine in $sdc_file"
}
set ports [dict create input {} output {} through {}]
foreach path $paths {
  lassign $path check direction port
  if { [lsearch -exact [dict get $ports $direction] $port] < 0 } {
    dict lappend ports $direction $port
  }
}
set read_worst [lindex [lsort -real -index 3 $paths] 0 3]
set nominal_worst [lindex [spine_worst $spine $nominal] 3]
if { abs($read_worst - $nominal_worst) > 0.01 } {
  error [format "the worst spine slack is %.3f ps as read and %.3f ps at %s ps, so %s does not put clk_spine at %s ps" \
    $read_worst $nominal_worst $nominal $sdc_file $nominal]
}

# Bounds: the latest latency that a falling slack allows and the earliest that a rising one does
set lower ""
set upper ""
set worst [dict create]
set failures {}
foreach path $paths {
  lassign $path check direction port slack slope
  set key "$check $direction"
  if { ![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 1] } {
    dict set worst $key [list $port $slack $slope]
  }
  if { $slope == 0 } {
    if { $slack < 0 } {
      lappend failures [format "%s %s misses by %.2f ps at any spine latency" $check $port [expr { -$slack }]]
    }
    continue
  }
  set bound [expr { $nominal - $slope * $slack }]
  if { $slope > 0 && ($lower == "" || $bound > [lindex $lower 0]) } {
    set lower [list $bound $check $direction $port]
  }
  if { $slope < 0 && ($upper == "" || $bound < [lindex $upper 0]) } {
    set upper [list $bound $check $direction $port]
  }
}

# Bounds rounded inward to 0.1 ps, then checked by timing at each and 1 ps beyond
set confirmations {}
foreach end {lower upper} outward {-1.0 1.0} {
  set bound [set $end]
  if { $bound == "" } {
    continue
  }
  set rounded [expr { $end == "lower" ? ceil([lindex $bound 0] * 10) / 10 : floor([lindex $bound 0] * 10) / 10 }]
  lset $end 0 $rounded
  foreach latency [list $rounded [expr { $rounded + $outward }]] expected {met missed} {
    lassign [spine_worst $spine $latency] check direction port slack
    set agrees [expr { $expected == "met" ? $slack >= -0.001 : $slack < 0 }]
    lappend confirmations [list $latency $slack "$check $port" $expected $agrees]
    if { !$agrees } {
      lappend failures [format "at %.1f ps the worst spine slack is %.3f ps (%s %s), expected %s" \
        $latency $slack $check $port $expected]
    }
  }
}
set_clock_latency -source $nominal $spine
if { $lower != "" && $upper != "" && [lindex $lower 0] > [lindex $upper 0] } {
  lappend failures [format "no spine latency meets every port: at least %.1f ps and at most %.1f ps" \
    [lindex $lower 0] [lindex $upper 0]]
} elseif { ($lower != "" && $nominal < [lindex $lower 0]) || ($upper != "" && $nominal > [lindex $upper 0]) } {
  lappend failures "the specified $nominal ps lies outside the window"
}

# The ports must also hold for a spine anywhere in the required range.
if { $lower != "" && [lindex $lower 0] > $required_low } {
  lappend failures [format "the window starts at %.1f ps, above the required %s ps (%s of %s %s)" \
    [lindex $lower 0] $required_low {*}[lrange $lower 1 end]]
}
if { $upper != "" && [lindex $upper 0] < $required_high } {
  lappend failures [format "the window ends at %.1f ps, below the required %s ps (%s of %s %s)" \
    [lindex $upper 0] $required_high {*}[lrange $upper 1 end]]
}

# Report
set lines {}
lappend lines "# Generated by flow/scripts/spine_window.tcl"
lappend lines "Spine latency window of [[ord::get_db_block] getName], [dict get {slow "slow (SS)" fast "fast (FF)"} $corner] corner"
lappend lines ""
lappend lines "Database     [file normalize $odb_file]"
lappend lines "Constraints  [file normalize $sdc_file], clocks propagated"
lappend lines "Parasitics   $parasitics"
lappend lines [format "Ports        %d inputs and %d outputs timed against clk_spine" \
  [llength [dict get $ports input]] [llength [dict get $ports output]]]
lappend lines ""
lappend lines "Setup and hold at this corner. Slacks are at the specified $nominal ps of"
lappend lines "spine source latency, and each moves by 1 ps per ps of latency. Times in ps."
lappend lines "Every port must hold for a spine from $required_low to $required_high ps."
lappend lines ""
set format "%-6s %-8s %8s  %-10s %8s  %s"
lappend lines [format $format Check Ports Slack Bound Latency Port]
lappend lines [format $format ----- ----- ----- ----- ------- ----]
foreach key {{setup input} {hold input} {setup output} {hold output} {setup through} {hold through}} {
  if { ![dict exists $worst $key] } {
    continue
  }
  lassign [dict get $worst $key] port slack slope
  set kind [expr { $slope > 0 ? "at least" : ($slope < 0 ? "at most" : "none") }]
  set latency [expr { $slope == 0 ? "" : [format %.1f [expr { $nominal - $slope * $slack }]] }]
  lappend lines [format $format {*}$key [format %.2f $slack] $kind $latency $port]
}
lappend lines ""
foreach end {lower upper} title {"Lowest latency " "Highest latency"} {
  set bound [set $end]
  if { $bound == "" } {
    lappend lines "$title  unbounded"
  } else {
    lassign $bound latency check direction port
    lappend lines [format "%s  %.1f ps, bound by %s of %s %s" $title $latency $check $direction $port]
  }
}
lappend lines "(rounded inward to 0.1 ps)"
lappend lines ""
lappend lines "Confirmation, timed again with clk_spine at each latency"
set format "  %8s %12s  %-8s %-6s  %s"
lappend lines [format $format Latency "Worst slack" Expected Result Path]
foreach confirmation $confirmations {
  lassign $confirmation latency slack path expected agrees
  lappend lines [format $format [format %.1f $latency] [format %.3f $slack] \
    [expr { $expected == "met" ? ">= 0" : "< 0" }] [expr { $agrees ? "agrees" : "FAIL" }] $path]
}

lappend lines {*}[result_lines $failures [format "Result: PASS, window %s to %s ps" \
  [expr { $lower == "" ? "-" : [format %.1f [lindex $lower 0]] }] \
  [expr { $upper == "" ? "-" : [format %.1f [lindex $upper 0]] }]]]
finish_report $output $lines $failures
