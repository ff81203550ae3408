# One level of clock gating.  A gate that synthesis put behind the engine clock
# gate would sit two gates and two subtrees deep, about 100 ps later than a flop
# behind one gate, which the 350 ps insertion limit cannot take.  Each such gate
# moves onto its parent's clock and takes the AND of both enables.  The latches
# of both gates are open while the clock is low, so the gated clock is the same
# cycle by cycle.
source $::env(FLOW_DIR)/scripts/scan_util.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]

proc gate_parent { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    return ""
  }
  set driver [scan_net_driver $net]
  if { $driver == "" || [string match "*dbBTerm*" $driver] } {
    return ""
  }
  set parent [$driver getInst]
  if { ![string match "ICG*" [[$parent getMaster] getName]] } {
    return ""
  }
  return $parent
}

set moved 0
set changed 1
while { $changed } {
  set changed 0
  foreach inst [$block getInsts] {
    if { ![string match "ICG*" [[$inst getMaster] getName]] } {
      continue
    }
    set parent [gate_parent $inst]
    if { $parent == "" } {
      continue
    }
    set name [$inst getName]
    set parent_clock [[$parent findITerm CLK] getNet]
    set parent_enable [[$parent findITerm ENA] getNet]
    set enable [$inst findITerm ENA]
    set own_enable [$enable getNet]

    set and [odb::dbInst_create $block $and_master "${name}_enable_and"]
    set joined [odb::dbNet_create $block "${name}_joined_enable"]
    [$and findITerm A] connect $parent_enable
    [$and findITerm B] connect $own_enable
    [$and findITerm Y] connect $joined
    $enable disconnect
    $enable connect $joined

    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $parent_clock

    # placed databases: the AND goes next to its gate and is legalized later
    if { [$inst isPlaced] } {
      lassign [$inst getLocation] x y
      $and setLocation $x $y
      $and setPlacementStatus PLACED
    }
    puts "Clock gate: $name moved from [$parent getName] onto [$parent_clock getName]"
    incr moved
    set changed 1
  }
}
puts "Clock gate: $moved gates moved to one level"
