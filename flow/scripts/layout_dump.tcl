# Dump of die, macros, cells by unit and pins, read by layout_picture.py
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Cell classes
# Fill, decap, taps, end caps and antenna diodes are left out. Clock tree
# cells (buffers, dummy loads, balance pads and clock gates) and the
# resizer's buffers carry no unit name, so each kind gets a class of its own.
set unit_of {}
set unnamed {}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set master [$inst getMaster]
  set type [$master getType]
  set master_name [$master getName]
  set name [$inst getName]
  if { $type == "CORE_SPACER" || $type == "CORE_WELLTAP" || $type == "CORE_ANTENNACELL"
       || [string match ENDCAP* $type] || [string match DECAP* $master_name] } {
    continue
  }
  if { $type == "BLOCK" } {
    set unit macro
  } elseif { [string match spare_* $name] } {
    set unit spare
  } elseif { [regexp {^(clkbuf|clkload|clkpad|clkinv)} $name] || [string match ICG* $master_name] } {
    set unit clock
  } elseif { [regexp {^(hold|place|input|output|rebuffer|split|wire|max_length|buffer)[0-9]} $name] } {
    set unit buffer
  } elseif { [regexp {^u_[a-z_]+} $name unit] } {
  } else {
    set unit ""
    lappend unnamed $inst
  }
  dict set unit_of $name $unit
}

# Synthesized gates have no unit in their names.  Each takes the unit of a
# named cell on its output net, else on its input nets, over a few rounds so
# that a unit spreads back through its cones.
for { set round 0 } { $round < 8 && [llength $unnamed] } { incr round } {
  set found {}
  set left {}
  foreach inst $unnamed {
    set unit ""
    foreach pass {output input} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
          continue
        }
        if { ($pass == "output") != [$iterm isOutputSignal] } {
          continue
        }
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if { [dict exists $unit_of $other_name] && [string match u_* [dict get $unit_of $other_name]] } {
            set unit [dict get $unit_of $other_name]
            break
          }
        }
        if { $unit != "" } {
          break
        }
      }
      if { $unit != "" } {
        break
      }
    }
    if { $unit == "" } {
      lappend left $inst
    } else {
      lappend found [$inst getName] $unit
    }
  }
  foreach {name unit} $found {
    dict set unit_of $name $unit
  }
  set unnamed $left
}
foreach inst $unnamed {
  dict set unit_of [$inst getName] logic
}

dict for {name unit} $unit_of {
  set box [[$block findInst $name] getBBox]
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
