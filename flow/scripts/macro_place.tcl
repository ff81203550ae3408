# Macro placement, west to east along the data flow.  Coordinates come from the
# core and macro sizes; the macros are found by master name.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr { double([$core dx]) / $dbu }]
set core_height [expr { double([$core dy]) / $dbu }]

set halo $::env(MACRO_HALO_UM)
set min_row $::env(MIN_ROW_WIDTH_UM)

# Macro x on the site and M5 grid, y on the row and M4 grid, both from the core
# corner, so pins stay on track in R0 and MY.
set tech [ord::get_db_tech]
set row [lindex [$block getRows] 0]
set site [$row getSite]
proc lcm { a b } {
  set x $a
  set y $b
  while { $y != 0 } {
    lassign [list $y [expr { $x % $y }]] x y
  }
  return [expr { $a / $x * $b }]
}
set x_grid [expr { double([lcm [$site getWidth] [[$tech findLayer M5] getPitch]]) / $dbu }]
set y_grid [expr { double([lcm [$site getHeight] [[$tech findLayer M4] getPitch]]) / $dbu }]

proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-9) * $grid }]
}

proc snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-9) * $grid }]
}

proc macros_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size { block name } {
  set master [[$block findInst $name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

# x and y are core-relative, in um
proc put_macro { block name x y orientation } {
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  place_macro -macro_name $name -orientation $orientation \
    -location [list [expr { double([$core xMin]) / $dbu + $x }] [expr { double([$core yMin]) / $dbu + $y }]]
  puts [format "macro %-16s %-3s at %8.3f %8.3f" $name $orientation $x $y]
}

set ingest_rams [macros_of $block fakeram_256x128]
set register_files [macros_of $block fakeregfile_64x64]
if { [llength $ingest_rams] != 4 || [llength $register_files] != 6 } {
  error "expected 4 fakeram_256x128 and 6 fakeregfile_64x64, found [llength $ingest_rams] and [llength $register_files]"
}
set banks [lsearch -all -inline $register_files *bank*]
set accumulators [lsearch -all -inline $register_files *acc*]
if { [llength $banks] != 4 || [llength $accumulators] != 2 } {
  error "cannot tell the 4 banks from the 2 accumulators in: $register_files"
}
lassign [macro_size $block [lindex $ingest_rams 0]] ram_width ram_height
lassign [macro_size $block [lindex $banks 0]] file_width file_height

# Ingest RAMs: two facing pairs, pins into a shared channel (MY on the west,
# R0 on the east).  The south pair leaves a full row width to the west edge for
# the ingest registers, the north pair follows with the halos touching.
set ram_channel [snap_up [expr { $::env(RAM_CHANNEL_UM) + $ram_width }] $x_grid]
set pair_width [expr { $ram_channel + $ram_width }]
set south_x [snap_up [expr { $min_row + $halo }] $x_grid]
set north_x [snap_up [expr { $south_x + $pair_width + 2 * $halo }] $x_grid]
set north_y [snap_down [expr { $core_height - $ram_height }] $y_grid]
put_macro $block [lindex $ingest_rams 0] $south_x 0 MY
put_macro $block [lindex $ingest_rams 1] [expr { $south_x + $ram_channel }] 0 R0
put_macro $block [lindex $ingest_rams 2] $north_x $north_y MY
put_macro $block [lindex $ingest_rams 3] [expr { $north_x + $ram_channel }] $north_y R0
set rams_east [expr { $north_x + $pair_width }]

# Transform banks: two columns around the lane logic, pins facing it, centred
# on the core's mid-height.
set bank_west_x [snap_up [expr { $rams_east + 2 * $halo }] $x_grid]
set bank_east_x [snap_up [expr { $bank_west_x + $file_width + $::env(LANE_CHANNEL_UM) }] $x_grid]
set bank_low_y [snap_down [expr { ($core_height - $::env(BANK_GAP_UM)) / 2 - $file_height }] $y_grid]
set bank_high_y [snap_up [expr { ($core_height + $::env(BANK_GAP_UM)) / 2 }] $y_grid]
put_macro $block [lindex $banks 0] $bank_west_x $bank_high_y MY
put_macro $block [lindex $banks 1] $bank_west_x $bank_low_y MY
put_macro $block [lindex $banks 2] $bank_east_x $bank_high_y R0
put_macro $block [lindex $banks 3] $bank_east_x $bank_low_y R0
set banks_east [expr { $bank_east_x + $file_width }]

# Accumulators: one column east of the banks, pins west to the detector between.
set acc_x [snap_up [expr { $banks_east + $::env(DETECTOR_CHANNEL_UM) }] $x_grid]
set acc_low_y [snap_down [expr { ($core_height - $::env(ACC_GAP_UM)) / 2 - $file_height }] $y_grid]
set acc_high_y [snap_up [expr { ($core_height + $::env(ACC_GAP_UM)) / 2 }] $y_grid]
put_macro $block [lindex $accumulators 0] $acc_x $acc_high_y R0
put_macro $block [lindex $accumulators 1] $acc_x $acc_low_y R0
set east_strip [expr { $core_width - $acc_x - $file_width - $halo }]
if { $east_strip < $min_row } {
  error [format "only %.2f um of rows east of the accumulators" $east_strip]
}

foreach name [concat $ingest_rams $register_files] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
}

# Placement density caps: the transform area (banks and lanes) and the RAM pin
# channels take fewer cells, and soft blockages keep the channel mouths clear.
proc blockage { block x0 y0 x1 y1 args } {
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr { double([$core xMin]) / $dbu }]
  set y [expr { double([$core yMin]) / $dbu }]
  create_blockage -region [list [expr { $x + $x0 }] [expr { $y + $y0 }] [expr { $x + $x1 }] [expr { $y + $y1 }]] {*}$args
}
blockage $block [expr { $bank_west_x + $file_width + $halo }] [expr { $bank_low_y - $halo }] \
  [expr { $bank_east_x - $halo }] [expr { $bank_high_y + $file_height + $halo }] \
  -max_density $::env(TRANSFORM_DENSITY)
foreach {x y} [list $south_x 0 $north_x $north_y] {
  blockage $block [expr { $x + $ram_width + $halo }] $y [expr { $x + $ram_channel - $halo }] \
    [expr { $y + $ram_height }] -max_density $::env(RAM_CHANNEL_DENSITY)
}
set mouth $::env(CHANNEL_MOUTH_UM)
blockage $block [expr { $south_x + $ram_width + $halo }] $ram_height \
  [expr { $south_x + $ram_channel - $halo }] [expr { $ram_height + $mouth }] -soft
blockage $block [expr { $north_x + $ram_width + $halo }] [expr { $north_y - $mouth }] \
  [expr { $north_x + $ram_channel - $halo }] $north_y -soft
