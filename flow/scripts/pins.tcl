# Pin sides by interface; place_pins chooses the slots within each side.
set_io_pin_constraint -region left:* -pin_names [get_ports {s_axis_ing_* occ_strobe}]
set_io_pin_constraint -region right:* -pin_names [get_ports {m_axis_rpt_* ring_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {scan_en scan_mode scan_in* scan_out*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports rst_n]

# Clock at mid-south, on an M5 track
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m5 [[ord::get_db_tech] findLayer M5]
set pitch [$m5 getPitch]
set grid [$block findTrackGrid $m5]
set offset [lindex [$grid getGridX] 0]
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
set clock_x [expr { $offset + round(double($middle - $offset) / $pitch) * $pitch }]
place_pin -pin_name clk -layer M5 -force_to_die_boundary \
  -location [list [expr { double($clock_x) / $dbu }] [expr { double([$die yMin]) / $dbu }]] \
  -pin_size [list [expr { 2.0 * [$m5 getWidth] / $dbu }] [expr { 4.0 * $pitch / $dbu }]]
