# Large clock gates split by region, one copy of the gate per region.  Every
# copy takes the gate's enable and scan enable, so all copies gate the same cycles.
source $::env(FLOW_DIR)/scripts/scan_util.tcl
set block [ord::get_db_block]
set split_sinks $::env(CLOCK_GATE_SPLIT_SINKS)

# A sink is {x y kind handle}: kind iterm, or held for a macro pin that
# cts_pre.tcl took off its net (handle is its index in ::macro_clock_pins).
proc split_sink_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Halve along the longer side at the median until every region is small enough
proc split_regions { sinks limit } {
  if { [llength $sinks] <= $limit } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_regions [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
                 [split_regions [lrange $sorted $half end] $limit]]
}

# held macro pins by net
set held [dict create]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend held $net_name $index
  incr index
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match "ICG*" [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if { $net == "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [concat [split_sink_xy $iterm] iterm $iterm]
    }
  }
  if { [dict exists $held [$net getName]] } {
    foreach index [dict get $held [$net getName]] {
      lassign [lindex $::macro_clock_pins $index] inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      lappend sinks [concat [split_sink_xy $iterm] held $index]
    }
  }
  if { [llength $sinks] <= $split_sinks } {
    continue
  }

  set regions [split_regions $sinks $split_sinks]
  set count 0
  foreach region $regions {
    set x 0
    set y 0
    foreach sink $region {
      set x [expr { $x + [lindex $sink 0] }]
      set y [expr { $y + [lindex $sink 1] }]
    }
    set x [expr { $x / [llength $region] }]
    set y [expr { $y / [llength $region] }]

    # The first region keeps the gate and its net.
    if { $count == 0 } {
      set copy $gate
      set copy_net $net
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$count"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_split$count"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $region {
        lassign $sink sink_x sink_y kind handle
        if { $kind == "iterm" } {
          $handle disconnect
          $handle connect $copy_net
        } else {
          lset ::macro_clock_pins $handle 2 [$copy_net getName]
        }
      }
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr count
  }
  puts "Clock gate split: [$gate getName], [llength $sinks] sinks in [llength $regions] regions of [join [lmap region $regions { llength $region }] {, }]"
}
