# Sign-off configuration of prach
include = "signoff/prach.limits.toml"
design = "design.json"

# another build: signoff run signoff/prach.toml -D results=FOLDER
[vars]
results = "build/flow-run/results/asap7/prach/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Limits beyond the specification's
# The specification budgets the functional ports in func and the scan ports in
# shift. Sign-off wants a driver or load on every port in every mode, a budget
# on every timed port, and a limit for the virtual clock clk_spine.
[[timing.clock]]
name = "clk_spine"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_mode"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 40.0]
load_ff = 5

[[timing.port]]
name = "s_axis_ing_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "occ_strobe"
modes = ["shift"]
input_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "m_axis_rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 9.0]
load_ff = 5

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and are stitched into 17 chains after placement, so the synthesized netlist has no chains"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pin and each enters the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "while the chains shift, scan_mode holds the synchronized resets inactive, which bypasses both synchronizers"

# Configuration ring handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_request_reg"]
reason = "four-phase commit request from the ring, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config.commit_acknowledge_reg"]
reason = "four-phase commit acknowledge from the core, a level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config.status_request_reg"]
reason = "four-phase status request from the core, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.status_acknowledge_reg"]
reason = "four-phase status acknowledge from the ring, a level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.status_refresh_reg"]
reason = "level from the ring that asks the core to send its status again, held until the next status transfer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.root_count[*]_reg", "u_ring.threshold[*]_reg", "u_ring.threshold_min[*]_reg", "u_ring.roots[*]_reg"]
gated_by = ["u_ring.u_config.u_commit_request_sync.data_out_reg"]
reason = "the ring locks its register set from the commit request until the handshake completes, and the core captures it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config.status_word[*]_reg"]
gated_by = ["u_ring.u_status_request_sync.data_out_reg"]
reason = "the core loads the status word on the clk edge that raises the status request and changes it only at its next request, after it has seen the acknowledge low; a core reset leaves the word as it is, and the core sends nothing for 128 clk cycles after one; the ring uses the word in the cycle after its synchronizer shows the request, so the word has been stable for at least one ring cycle"

# The kit's deck has no working check of the gaps at short edges on M2 and M3
# (design rule manual, section M1 - M3 Design Rules, S.2 to S.5): our own deck
# runs beside it on the whole GDS. make short-edges measures M1 too.
[decks]
own = ["flow/drc/short_edges.drc"]

# Macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Coverage
[[coverage.exclude]]
module = "prach_detector"
text = ["total[24] ? 24'hFFFFFF"]
reason = "the 24-bit accumulator cannot saturate, because pass C values are saturated to [-32767, 32767], so a lag power term is at most (2 x 32767^2) >> 12 = 524,256 and the 24 terms of a root sum to at most 12,582,144, below 2^24 - 1 = 16,777,215 (Design review, R9)"
