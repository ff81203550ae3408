# Netlist tracing and scan helpers

proc scan_is_flop { master } {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc scan_is_scan_flop { master } {
  return [regexp {^SDF} [$master getName]]
}

proc scan_is_repeater { master } {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc scan_input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "INPUT" && [lsearch {POWER GROUND} [$iterm getSigType]] < 0 } {
      return $iterm
    }
  }
  return ""
}

# The output pin or input port that drives a net, or "" for none
proc scan_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return $bterm
    }
  }
  return ""
}

# Driver of a pin's net, looking back through buffers and inverters
proc scan_trace_back { iterm } {
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    set driver [scan_net_driver $net]
    if { $driver == "" || [string match "*dbBTerm*" $driver] } {
      return $driver
    }
    set inst [$driver getInst]
    if { ![scan_is_repeater [$inst getMaster]] } {
      return $driver
    }
    set iterm [scan_input_iterm $inst]
  }
}

# Clock port behind a flop, through buffers, inverters and clock gates; "" if none
proc scan_clock_root { inst } {
  set iterm [$inst findITerm CLK]
  while { $iterm != "NULL" && $iterm != "" } {
    set driver [scan_trace_back $iterm]
    if { $driver == "" } {
      return ""
    }
    if { [string match "*dbBTerm*" $driver] } {
      return [$driver getName]
    }
    set gate [$driver getInst]
    if { ![string match "ICG*" [[$gate getMaster] getName]] } {
      return ""
    }
    set iterm [$gate findITerm CLK]
  }
  return ""
}

# Hierarchical name of the synchronizer wrapper that holds a cell, or ""
proc scan_sync_wrapper { name } {
  set prefix ""
  set wrapper ""
  set separator $::env(SCAN_HIER_SEPARATOR)
  set parts [split $name $separator]
  foreach part [lrange $parts 0 end-1] {
    set prefix [expr { $prefix == "" ? $part : "$prefix$separator$part" }]
    if { [string match $::env(SCAN_SYNC_PATTERN) $part] } {
      set wrapper $prefix
    }
  }
  return $wrapper
}

# First-stage flops of every synchronizer: flops in a wrapper whose D is not
# fed by another flop of the same wrapper.  They stay plain flops outside the chains.
proc scan_sync_first_stages { block } {
  set first_stages {}
  foreach inst [$block getInsts] {
    if { ![scan_is_flop [$inst getMaster]] } {
      continue
    }
    set wrapper [scan_sync_wrapper [$inst getName]]
    if { $wrapper == "" } {
      continue
    }
    set driver [scan_trace_back [$inst findITerm D]]
    set fed_inside 0
    if { $driver != "" && ![string match "*dbBTerm*" $driver] } {
      set source [$driver getInst]
      if { [scan_is_flop [$source getMaster]]
           && [scan_sync_wrapper [$source getName]] == $wrapper } {
        set fed_inside 1
      }
    }
    if { !$fed_inside } {
      dict set first_stages [$inst getName] $wrapper
    }
  }
  return $first_stages
}

# Scan master for a plain flop: DFFHQNxN becomes SDFHxN of the same Vt
proc scan_twin { db master } {
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt] } {
    return "NULL"
  }
  return [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

# Remove the tie, buffer and inverter cells that are left driving nothing once a
# pin has been taken off a net.
proc scan_release_net { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1 } {
    set driver [scan_net_driver $net]
    if { $driver == "" } {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if { ![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]] } {
      return
    }
    set input [scan_input_iterm $inst]
    set next [expr { $input == "" ? "NULL" : [$input getNet] }]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Loads of a net that are not buffers or inverters, looking forward through them:
# a list of input pins and output ports
proc scan_trace_forward { net } {
  set loads {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [scan_is_repeater [$inst getMaster]] } {
        foreach output [$inst getITerms] {
          if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}
