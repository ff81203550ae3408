# Bradano-PRACH sign-off limits, from the requirements (statement of work)
kind = "block"
kit = "asap7"

# planned 50,000 placed cells; ceiling at twice the estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeregfile_64x64 = 1.2

# core clock, mission mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# configuration ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# ingest and occasion strobe, west edge, extractor abuts
[[timing.port]]
name = "s_axis_ing_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "occ_strobe"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# reports, east edge, consumer across the payload
[[timing.port]]
name = "m_axis_rpt_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# configuration ring, east edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 9.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 9.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan chains in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# an occasion of ROOTS_MAX roots, both sweeps, reports within 150 us at 1.0625 GHz
[[goal]]
figure = "bench_occasion_cycles"
max = 159375

# outline fixed at RTL freeze: die 213.408 x 155.52 um (core 209.088 x 151.2 um),
# 46% starting utilization of the frozen RTL's scan netlist and macros
[[goal]]
figure = "die_area_um2"
max = 33190
