# prach mission mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Neighbors' spine clock
# The neighbors' port registers sit on a balanced spine at 350 ps insertion
# delay, while at_mean_arrival counts our budgets from our own mean arrival.
# clk_spine is clk as the neighbors see it, and every ingest and report port
# is timed against both. Its latency is a source latency because a virtual
# clock's network latency is dropped once clocks are propagated.
#
# The spine puts a floor under our insertion delay L. At SS,
# m_axis_rpt_tready goes through logic to the enables of the 66 report output
# flops and gets 941 - 470 - 28 = 443 ps when L is 350 ps, or
# 443 - (350 - L) ps in general. It needs about 170 ps with setup, so L must
# be at least 77 ps. At FF the neighbors hold our outputs until 358 ps, and a
# report flop's output changes about 40 ps after its clock pin, so a tree
# faster than about 320 ps needs hold delay on every output. The outputs'
# setup slack against the spine (793 ps less L and the path) pays for it.
create_clock -name clk_spine -period 941
set_clock_latency -source 350 [get_clocks clk_spine]
set_clock_uncertainty -setup 28 [get_clocks clk_spine]
set_clock_uncertainty -hold 8 [get_clocks clk_spine]

# Ring clock
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk ring_clk}]
} else {
  # Before the tree is built, clk is ideal at the spine latency, so that both
  # port references agree and the flow does not repair 350 ps of false hold
  # on the report outputs.
  set_clock_latency 350 [get_clocks clk]
}

# OCV
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Typical-only macro views
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Scan off
# scan_en and scan_mode stay low in mission mode. Holding them removes the
# shift paths and the reset bypass from func timing.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ingest and occasion strobe
set ingest_inputs [get_ports {s_axis_ing_tdata[*] s_axis_ing_tvalid s_axis_ing_tlast occ_strobe}]
set ingest_outputs [get_ports s_axis_ing_tready]
set core_arrival [at_mean_arrival clk]
set_input_delay {*}$core_arrival -max 375 $ingest_inputs
set_input_delay {*}$core_arrival -min 0 $ingest_inputs
set_output_delay {*}$core_arrival -max 375 $ingest_outputs
set_output_delay {*}$core_arrival -min 0 $ingest_outputs
set_input_delay -clock clk_spine -max 375 -add_delay $ingest_inputs
set_input_delay -clock clk_spine -min 0 -add_delay $ingest_inputs
set_output_delay -clock clk_spine -max 375 -add_delay $ingest_outputs
set_output_delay -clock clk_spine -min 0 -add_delay $ingest_outputs

# Reports
set report_inputs [get_ports m_axis_rpt_tready]
set report_outputs [get_ports {m_axis_rpt_tdata[*] m_axis_rpt_tvalid m_axis_rpt_tlast}]
set_input_delay {*}$core_arrival -max 470 $report_inputs
set_input_delay {*}$core_arrival -min 0 $report_inputs
set_output_delay {*}$core_arrival -max 470 $report_outputs
set_output_delay {*}$core_arrival -min 0 $report_outputs
set_input_delay -clock clk_spine -max 470 -add_delay $report_inputs
set_input_delay -clock clk_spine -min 0 -add_delay $report_inputs
set_output_delay -clock clk_spine -max 470 -add_delay $report_outputs
set_output_delay -clock clk_spine -min 0 -add_delay $report_outputs

# Configuration ring
set ring_arrival [at_mean_arrival ring_clk]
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
# two-flop synchronizers. The register set is locked before the request rises
# and captured only after the synchronized request, so it is stable then. The
# paths are bounded to one core period so that the set arrives before the
# synchronized request, and hold is not checked.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring crossing
# The commit acknowledge and the status request enter two-flop synchronizers.
# The core loads the status word on the clk edge that raises the status
# request and changes it only at its next request, after it has seen the
# acknowledge low; a core reset leaves the word as it is, and the core sends
# nothing for 128 clk cycles after one. The ring uses the word in the cycle
# after its synchronizer shows the request, so the word has been stable for at
# least one ring cycle. Bounded to one core period like the other direction.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Scan ports
# Nothing samples the chains in mission mode. They keep the shift budget's
# share of the period (4 of 10 ns, so 377 ps here), which times scan_out
# without an exception.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_arrival -max 377 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 377 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$ring_arrival -max 8000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_arrival -max 8000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[16]}]
