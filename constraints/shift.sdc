# prach scan shift at 100 MHz (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock, chains 0 to 15
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock, chain 16
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk ring_clk}]
}

# OCV
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Typical-only macro views
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Scan shift on
# scan_en and scan_mode stay high while the chains shift. This selects the
# scan input of every register and holds the synchronized resets inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan chains
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_arrival -max 4000 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 4000 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$ring_arrival -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_arrival -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[16]}]

# Functional ports, mission budgets
# Outputs still toggle while the chains shift, and inputs still reach macro
# pins and clock gate enables, so they keep their mission-mode budgets.
set_input_delay {*}$core_arrival -max 375 [get_ports {s_axis_ing_tdata[*] s_axis_ing_tvalid s_axis_ing_tlast occ_strobe}]
set_input_delay {*}$core_arrival -min 0 [get_ports {s_axis_ing_tdata[*] s_axis_ing_tvalid s_axis_ing_tlast occ_strobe}]
set_output_delay {*}$core_arrival -max 375 [get_ports s_axis_ing_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports s_axis_ing_tready]
set_input_delay {*}$core_arrival -max 470 [get_ports m_axis_rpt_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports m_axis_rpt_tready]
set_output_delay {*}$core_arrival -max 470 [get_ports {m_axis_rpt_tdata[*] m_axis_rpt_tvalid m_axis_rpt_tlast}]
set_output_delay {*}$core_arrival -min 0 [get_ports {m_axis_rpt_tdata[*] m_axis_rpt_tvalid m_axis_rpt_tlast}]
set_input_delay {*}$ring_arrival -max 9000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_arrival -max 9000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# Resets
# rst_n and ring_rst_n are asynchronous at the pin and go only into two-flop
# synchronizers. Their wires are bounded to one core period, and hold is not
# checked because the synchronizer takes the edge at any time.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring to core crossing
# The commit request, the status acknowledge and the status refresh enter
# two-flop synchronizers, and the register set is stable whenever it is
# sampled. The paths keep the mission-mode bound of one core period, and hold
# is not checked.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring crossing
# The commit acknowledge and the status request enter two-flop synchronizers,
# and the status word is stable whenever it is sampled. Bounded as above.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
