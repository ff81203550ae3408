# prach: constraints that the implementation flow reads (ps, fF)
#
# The mission-mode constraints (func.sdc) with three changes that only the flow
# sees. Sign-off reads func.sdc and shift.sdc, which stay as they are.
#
# 1. scan_en is left free. Under case analysis the net is a constant, and the
#    resizer neither buffers it nor repairs hold on the shift paths: in the
#    first full pass its 9,300 loads were driven straight from the port, with
#    316 ns of slew at SS against 320 ps. Free, repair_design builds its
#    buffer tree and the flow repairs hold on the scan paths (Q to SI) as well.
#    scan_en has no input delay here, so no path from it is timed.
# 2. The port paths get 10 ps more hold margin at their minimum delays. The
#    clock pins of the port registers end on balance pads, and their arrivals
#    moved by up to 22 ps between global routing and extraction in the first
#    full pass, before the ECO repaired hold on the extracted layout. At 20 ps,
#    with the window below, the report outputs stood 32 ps above the window's
#    top at FF after global route, and their hold buffers cost more than
#    twice that at SS: m_axis_rpt_tdata[18] missed setup by 5.6 ps against a
#    345 ps spine.
# 3. The neighbours' spine may come anywhere from 345 to 355 ps. The flow
#    times every port against that window, so that each keeps its margin at
#    both ends: late spine for its launches and early for its captures in
#    setup, and the reverse in hold.

set port_hold_margin 10
# The flow copies this file into its results folder before reading it, so the
# mission-mode file is found through the flow's settings (flow/config.mk).
if {[info exists ::env(PRACH_FUNC_SDC_FILE)]} {
  source $::env(PRACH_FUNC_SDC_FILE)
} else {
  source [file join [file dirname [info script]] func.sdc]
}

unset_case_analysis [get_ports scan_en]
set_clock_latency -source -early 345 [get_clocks clk_spine]
set_clock_latency -source -late 355 [get_clocks clk_spine]

# Each call adds a second minimum delay beside func.sdc's, for both references;
# hold takes the worse of the two, and the maximum delays stay as they are. A
# lower minimum delay holds an input earlier, and a lower (negative) minimum
# external delay holds an output later, so both ask for more delay.
set hold_inputs [get_ports {s_axis_ing_tdata[*] s_axis_ing_tvalid s_axis_ing_tlast occ_strobe m_axis_rpt_tready}]
set hold_outputs [get_ports {s_axis_ing_tready m_axis_rpt_tdata[*] m_axis_rpt_tvalid m_axis_rpt_tlast}]
foreach reference [list $core_arrival {-clock clk_spine}] {
  set_input_delay {*}$reference -min [expr {-$port_hold_margin}] -add_delay $hold_inputs
  set_output_delay {*}$reference -min [expr {-$port_hold_margin}] -add_delay $hold_outputs
}
