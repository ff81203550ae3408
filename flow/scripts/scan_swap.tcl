# Scan swap: every plain flop becomes its SDFH twin with SE on scan_en.  The
# first stage of each synchronizer stays a plain flop and joins no chain.
source $::env(FLOW_DIR)/scripts/scan_util.tcl
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "no scan_en port"
}
set enable_net [$scan_enable getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

set first_stages [scan_sync_first_stages $block]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![scan_is_flop $master] || [scan_is_scan_flop $master] } {
    continue
  }
  set name [$inst getName]
  if { [dict exists $first_stages $name] } {
    puts "Scan: $name is a synchronizer first stage, left out"
    continue
  }
  set twin [scan_twin $db $master]
  if { $twin == "NULL" } {
    utl::error FLW 902 "$name: [$master getName] has no scan twin"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [lsearch {POWER GROUND} [$iterm getSigType]] < 0 && [$iterm getNet] != "NULL" } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# Clock gate test enables, tied low by synthesis, go to scan_en as well.
set gates 0
foreach inst [$block getInsts] {
  if { ![string match "ICG*" [[$inst getMaster] getName]] } {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if { $net == $enable_net } {
    incr gates
    continue
  }
  set driver [expr { $net == "NULL" ? "" : [scan_net_driver $net] }]
  if { $driver != "" && ([string match "*dbBTerm*" $driver]
       || ![string match "TIE*" [[[$driver getInst] getMaster] getName]]) } {
    utl::warn FLW 903 "[$inst getName]: SE is driven by logic, left as it is"
    continue
  }
  $enable disconnect
  scan_release_net $net
  $enable connect $enable_net
  incr gates
}
puts "Scan: $swapped flops swapped to SDFH, [dict size $first_stages] synchronizer first stages left out, $gates clock gates on scan_en"
