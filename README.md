# Bradano-PRACH

Bradano-PRACH is the random-access preamble detector of one beam-hopping group
in a regenerative satellite payload. It takes the six repeated 139-point
Zadoff-Chu blocks of an occasion on four antenna ports, correlates each port
and block against up to eight configured roots with a 256-point inverse
transform, sums the lag powers, and reports up to eight peaks per root with a
residual Doppler estimate. It is one flat ASAP7 block, `prach`, at 1.0625 GHz
(941 ps), with ten SRAM macros and about 50,000 placed cells, built with
OpenROAD-flow-scripts and our own Tcl.

## The head: release 2.0 with the pins registered, not signed off

Status at `5847122` (run 22, `runs/run22_vt_swaps.rst`): not signed off. The
three misses of run 21 below are mended on run 21's ECO database by
threshold-voltage swaps that need no new wire (`make eco-vt`,
`flow/scripts/eco_vt.tcl`: 34 cells to SLVT of the same shape, none to LVT).
On the swapped database `signoff run --only slack,clocks` passed both items
(slack 36 of 36, worst setup +3.2 ps, worst hold +1.7 ps; clocks 16 of 16),
and our clock report (`clk` at SS 291.1 to 348.6 ps, skew 57.5 ps) and spine
window (SS 329.3 to 359.5 ps, FF 158.2 to 366.3 ps) pass on the ECO's SPEF.
The full `signoff run --record`, `--release` and most of our own checks
(views, views check, scan simulation, four-state simulation, cell, spare and
port-register reports) have not run on it; what did run is listed in run 22's
record. So the head is open until one `make signoff` ends `SIGNOFF PASS` on
this database. A route of the changed nets alone cannot serve this block: the
router's own checker reads 603 violations on the base's routed database on
which the route had ended with none.

Run 21, the layout that run 22 swaps cells on:

The head is the candidate for release 2.0: release 1.1's function built from
RTL to GDS by the same flow, with THRESHOLD_MIN in the RTL, 49 groups of spare
cells placed with the logic (specification, section Spare cells), every pin at
release 1.1's position (`flow/pins/release_1_1.txt`) and every port timed
against a spine anywhere from 345 to 355 ps. Since `935b7a7` every ingest,
report and ring output is the output of one register of its own:
`s_axis_ing_tready`, `m_axis_rpt_tvalid` and `m_axis_rpt_tlast` are cleared
from the core reset synchronizer's output, one edge ahead of the other `clk`
registers, which reset from one register more (interface, section Resets,
gives the new edges). Before, `m_axis_rpt_tvalid` and `s_axis_ing_tready` were
gated by the core reset net, and `m_axis_rpt_tvalid` missed its port timing
through it in runs 18 and 20. `make port-registers` checks the structure and
runs in CI.

Run 21 (`runs/run21_pins_registered.rst`) built `f7fe23a` from a clean
checkout beside the lock to the routed base at 8 threads, and `make signoff
NUM_CORES=8 ECO_CORES=14 SIGNOFF_JOBS=6` of `408f46b` went on from there on the
same build (no stage input differs, so the stages were kept). `signoff run
--record` ended `SIGNOFF FAIL prach (not signed off): 26 passed; failed:
slack, clocks`. Bench, gate-level simulation, equivalence, crossings, DRC,
LVS, IR drop, routing and slew passed. The three misses all come from the
ECO's full route, which changes every wire after the ECO has judged its
changes on the base's parasitics:

| Item | Run 21 | Cause |
|---|---|---|
| `slack`, output setup at SS | -19.0 ps, `m_axis_rpt_tdata[16]` (9 of 101 outputs, 49.9 ps in all) | the ECO's output buffer went where the base showed 32.6 ps of setup, against 30 ps asked for; the route took 51.6 ps |
| `slack`, hold at FF, both modes | -7.3 ps, `u_ingest.u_ing_ram1.u_ram/wd_in[5]` | a flop and one inverter before the RAM pin, no hold cell after the route |
| `clocks`, clock sink slew at TT | 60.5 ps at `u_ingest.word_data[3][109]_reg/CLK`, limit 60 ps | the ECO splits leaves only above 65 ps at SS (53 ps at TT) |

| Figure | Release 1.1 (run 16) | Run 21, not signed off |
|---|---|---|
| Setup at SS | +0.02 ps | -19.0 ps (`m_axis_rpt_tdata[16]`) |
| Hold at FF | +2.3 ps | -7.3 ps (`u_ing_ram1` `wd_in[5]`) |
| Hold of the report outputs at FF | +2.5 ps | +16.4 ps (`m_axis_rpt_tdata[3]`, against the spine; our STA of the ECO's SPEF with `func.sdc`, not a sign-off figure) |
| Standard-cell area | 9,146 um2 | 9,172 um2 |
| Synthesized cells | 51,091 | 51,211 |
| Power, IR drop | 84.11 mW, 1.63% | 83.93 mW, 1.63% (VSS; VDD 1.58%) |
| `clk` insertion at SS, skew | 301.0 to 349.5 ps, 48.5 ps | 305.6 to 353.5 ps, 47.9 ps (over the 350 ps limit at `u_detector.u_acc1.u_ram`) |
| Spine window at SS | 308.0 to 350.0 ps | 351.4 to 363.2 ps (fails: starts above 345 ps, `m_axis_rpt_tdata[16]` setup) |
| Spine window at FF | 149.8 to 352.5 ps | 159.3 to 366.3 ps |

Our own checks in the same `make signoff` (`make signoff: failed:
signoff-run clock-final spine-window`): the views (12 files) and their check
(87 of 87), `make lef-pins` (outline and every pin equal to release 1.1's),
the cell report (SLVT 1.08% of cells, utilization 45.89% at the floorplan
and 51.74% final), the spare report (49 groups of 17 cells, worst reach 19.3
um), `make port-registers` (84 of 84), `make scan-sim` (17 chains) and `make
xsim` pass. `make clock-final` fails at SS (`clk` 305.6 to 353.5 ps, skew
47.9 ps; FF 188.4 to 230.4 ps passes), and `make spine-window` fails at SS,
where `m_axis_rpt_tdata[16]`'s setup miss lifts the window's start to 351.4
ps; FF passes, 159.3 to 366.3 ps.

Run 22 took the first way: `make eco-vt` now also swaps LVT cells for SLVT
twins of the same shape on setup misses, on the capture clock of hold misses,
on late clock pins and on clock drivers over the slew limit (it swapped for
hold only before `f2404ad`).

![Run 21 final layout](runs/img/run21_final.png)

Run 21's layout after the ECO, drawn as for release 1.1 below: cells by unit,
resizer buffers sand, the clock tree black, spares magenta, macros dark red.

Runs 18 to 20 (`runs/run18_release_2.0_attempt.rst`,
`runs/run19_release_2.0_start.rst`, `runs/run20_release_2.0_base.rst`) were
the release runs of 2.0 before the pins were registered: run 18 ended
`SIGNOFF FAIL` on `m_axis_rpt_tvalid`, 16 `scan_out` pins without a port
buffer and 25 slew misses at FF, all mended since, and runs 19 and 20 were
stopped before sign-off.

## Release 1.1

Release 1.1 is commit `728c1a1`. It added the ring register `THRESHOLD_MIN`
(0x04), an absolute floor under the detection threshold (`doc/interface.rst`,
section Registers, and `doc/specification.rst`, section Peak selection), as
an ECO on release 1.0.1's final database (`doc/eco_threshold_min.rst`). In
that commit the RTL and bench changes were patches in `eco/threshold_min/`,
`make eco-threshold-min` copied the cones of the 32 new and 15 changed
registers into release 1.0.1's database by register name and routed every
net again from kept guides, and `signoff/prach_eco.toml` signed it off with
a `[frozen]` table and goals of its own. Release 2.0 folded the change into
the RTL, and the ECO's patches, configuration, targets and scripts left the
head. To rebuild release 1.1, run `make signoff` on a clean checkout of
`728c1a1` at 8 threads.

Run 16 (`runs/release_1.1.rst`) built it from a clean checkout of `728c1a1`
beside the lock in one `make signoff NUM_CORES=8 SIGNOFF_JOBS=5`: release
1.0.1 again (`SIGNOFF PASS prach`), then the ECO (`SIGNOFF PASS prach_eco:
29 passed`, with `frozen` 7 of 7 and `goals` 5 of 5) and our own checks on
both databases. `signoff run ... --release` ended `SIGNOFF PASS prach: 29
passed` and `SIGNOFF PASS prach_eco: 30 passed`.

| Figure | Release 1.0.1 | Release 1.1 | Source, run 16 |
|---|---|---|---|
| Setup at SS | +2.5 ps | +0.02 ps, `m_axis_rpt_tready` to `u_report.count[4]` | sign-off `slack` |
| Hold at FF | +0.2 ps | +2.3 ps, `peak_root[0]` to `list_root[0]` | sign-off `slack` |
| Hold of the report outputs at FF | +0.2 ps | +2.5 ps | sign-off `slack` |
| Cells added, removed, moved | | 507 added (goal at most 693), 92 removed and 612 fill cells taken out, 0 moved (goal 0) | sign-off `goals`, `frozen` |
| Nets rerouted | | 24,235 (goal at most 66,895) | sign-off `goals` |
| Standard-cell area | 9,094 um2 | 9,146 um2 | sign-off figures |
| Power, IR drop | 84.09 mW, 1.63% | 84.11 mW, 1.63% | sign-off `power`, `ir` |
| `clk` insertion at SS, skew | 301.3 to 346.3 ps, 45.0 ps | 301.0 to 349.5 ps, 48.5 ps | `make clock-final` |
| Spine window at SS | 305.8 to 354.3 ps | 308.0 to 350.0 ps | `make spine-window` |
| Spine window at FF | 149.1 to 350.2 ps | 149.8 to 352.5 ps | `make spine-window` |

![Release 1.1 final layout](runs/img/release_1.1_final.png)

The final layout of release 1.1 (run 16, the database of its
`threshold_min` variant), without fill, decap and tap cells. Cells are
colored by unit: ingest steel blue, transform orange, detector green,
Doppler estimator purple, report crimson, sequencer brown and ring teal. A
synthesized gate takes the color of the unit whose cells it drives or is
driven by, and the few that reach no unit are light grey. Resizer buffers
(hold, repair and port buffers) are sand, the clock tree (buffers, balance
pads, dummy loads and clock gates) is black, the two reset synchronizers are
dark grey, macros are outlined in dark red and pins are blue. Since release
2.0 the picture also draws the spare cells, in magenta with a black outline
and enlarged so that each group shows.

## Release 1.0.1

Release 1.0.1 is commit `d86643a`. Run 12 (`runs/release_1.0.1.rst`) built
it from a clean checkout beside the lock, with an empty build folder, in one
`make signoff NUM_CORES=8 SIGNOFF_JOBS=5` (3 h 6 min): the flow to GDS, the
ECO and `make eco-vt`, the whole `signoff run --record` in both modes
(`SIGNOFF PASS prach: 28 passed`, lock compared), the views and their check
(59 of 59), and our own checks, ending `all steps passed`. `signoff run
signoff/prach.toml --release` from the same clone then ended `SIGNOFF PASS
prach: 29 passed`. Against release 1.0 it brings timing views that agree
with sign-off (within 0.6 ps more slack at any port, and clock tree paths
within 0.1 ps of the clock table), their harness check, and the design
review table brought up to date. The layout is release 1.0's exactly: every
stage log, sign-off's figures and the picture repeat run 9's, and the views
repeat those that the same scripts write on run 9's layout. To
rebuild it, run `make signoff` on a clean checkout of `d86643a` at 8
threads, at which the router repeats. The integration notes for the top are
in `doc/integration.rst`.

Release 1.0 is commit `4046ebb` (run 9, `runs/release_1.0.rst`), with the
same layout and the earlier timing views.

Commits after `d86643a` add checks and leave the layout scripts alone: the
views check times the inputs with two more drivers against the flat
netlist and compares the fall tables of the clock tree paths, and the clock
report compares the SDC views' reference pins with sign-off's and lists
the clock gates' clock pin slews. Run 13 (`runs/run13_checks.rst`) ran them
on run 12's layout: 87 of 87 items pass.

## Targets and results

Figures are from run 9, the release run of 1.0 (commit `4046ebb`), unless
the last column names another (table in `runs/runs.rst`). They hold for
release 1.1 except where section Release 1.1 above gives its own figure. Run 12, the
release run of 1.0.1 (commit `d86643a`), repeated run 9's layout and every
one of sign-off's figures, and run 13 is commit `84151b6` on that layout.
Run 9 repeated run 8 (`runs/run8_clean.rst`), whose layout was the first
signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | setup +2.5 ps at SS | run 9, sign-off `slack` |
| Hold, 8 ps uncertainty | no violation | +0.2 ps at the worst (an output at FF), both modes, every corner | run 9, sign-off `slack` |
| Throughput | 8-root occasion (ROOTS_MAX at two lanes) within 159,375 cycles | 147,904 cycles | bench `workload` (sign-off figure `bench_occasion_cycles`) |
| Bit-exact reports | every record equal to the model's | 16 of 16 bench items pass on RTL, 24 of 24 gate-level items | run 9, sign-off `bench`, `gatesim` |
| RTL to netlist | every register's next state equal | rtl and equiv pass | run 9, sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (one proved equivalent, one argued in `doc/verification.rst`) | run 9, sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion with its reason | run 9, sign-off `coverage` |
| Cells | about 50,000 placed, at most 100,000 | 50,928 synthesized; 66,328 standard cells placed (47,634 logic cells in sign-off's count) | run 9 |
| Starting utilization | 46% | 45.83% at the floorplan, 51.50% final | run 9, `make cell-report` |
| Outline | about 1.4:1, long side east-west, fixed at RTL freeze; die at most 33,190 um2 | 209.088 x 151.2 um core (1.38:1), die 213.408 x 155.52 um (33,189 um2) | run 9, sign-off `goals` |
| Pins | ingest west, reports and ring east, clock mid-south | all 273 signal pins on their sides | floorplan check |
| Scan | full scan, 17 chains, clock gating | 9,166 scan flops in 17 chains, 111 clock gates on `scan_en`; `make scan-sim` passes on the final netlist | run 9, `make scan-sim` |
| Four-state start | no control output unknown after reset | passes | run 9, `make xsim` |
| Clock insertion | at most 350 ps at SS and FF, every flop and macro pin | SS 301.3 to 346.3 ps, FF 186.9 to 224.0 ps, late arrivals with 5% derate | run 9, extracted, `make clock-reports` |
| Clock skew | at most 80 ps at SS and FF | SS 45.0 ps, FF 37.1 ps | same |
| Clock sink slew | sign-off's limits | `clocks` passes (16 of 16) | run 9, sign-off |
| SLVT share | at most 25% of cells | 0.83% of standard cells | run 9, `make cell-report` |
| Routing | no overflow, no violation | 0 overflow (13.0% usage), 0 violations after the ECO's route, 301,254 um of wire | run 9 |
| Static IR drop | at most 3% per rail | 1.63% (11.4 mV, VSS; VDD 11.1 mV) | run 9, sign-off `ir` |
| DRC, LVS | clean | 0 DRC violations beside the kit's 38,376 stock markers (71 of 352 windows); LVS passes (metal traced to pins, the kit has no deck) | run 9, sign-off |
| Power | | 84.1 mW | run 9, sign-off `power` |
| Spine latency | ports meet setup and hold against the neighbours' spine at 350 ps | window SS 305.8 to 354.3 ps, FF 149.1 to 350.2 ps | run 9, `make spine-window` |
| Views | LEF pins as the interface table; Liberty models timed in a harness within 2 ps of sign-off's port slacks on the optimistic side; clock tree paths within 1 ps of the clock table | 59 of 59 items pass: at most 0.6 ps more slack than sign-off (scan budget rounding), at most 2.2 ps less; clock tree paths within 0.1 ps | run 12, `make views-check` in `make signoff` |
| Views, other drivers and fall edge | added after the release, same bounds | 87 of 87 items pass: inputs with BUFx2 and BUFx12f within -0.8 to +1.3 ps of the flat netlist; fall tables of the clock tree paths within 0.1 ps | run 13 (`84151b6` on run 12's layout) |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review tables
(plan, second review, two-lane change, clock structure), the bit-exact
reference model, the RTL of every unit at `LANES = 2`, the self-checking
testbench with mutants and full coverage, the constraints of both modes, the
flow from RTL to GDS (`make final`) with our own Tcl for the floorplan, pins,
grid, scan, clock gating and clock tree, the ECO stages (`make eco`, `make
eco-vt`), the hand-off views (`make views`) and the integration notes
(`doc/integration.rst`), and our own checks (`make clock-reports`, `make
spine-window`, `make views-check`, `make cell-report`, `make scan-sim`,
`make xsim`, the floorplan check, the ECO's routing and port checks), each
seen to fail once on a bad input. The design is signed off and released:
one uninterrupted `make signoff` of `d86643a` from a clean checkout beside
the lock (run 12) ended `SIGNOFF PASS prach` with nothing pending, `signoff
run --release` ended `SIGNOFF PASS prach: 29 passed`, and our own checks
passed, the views check among them (`runs/release_1.0.1.rst`). Release 1.0
(`4046ebb`, run 9) did the same with the earlier views. Release 1.1
(`728c1a1`, run 16) adds `THRESHOLD_MIN` by an ECO on that layout: one
`make signoff` from a clean checkout ended `SIGNOFF PASS` for `prach` and
for `prach_eco`, `--release` passed for both, and our own checks passed on
both databases (`runs/release_1.1.rst`).

Closed at the head, and run in CI: every ingest, report and ring output
registered at the pin, checked on the synthesized netlist (`make
port-registers`, seen to fail on `b800152`), and the bench's model of the
new core reset edges, with a check that no handshake completes on an edge at
which the core resets (seen to fail on five faulty copies of the RTL,
`doc/verification.rst`). Closed for release 2.0 at the head, and run in CI:
THRESHOLD_MIN in the RTL
and bench with release 1.1's bench gaps closed (the read of 0x04 when a ring
reset follows a core reset within 0 to 120 clk cycles, boundary commits that
change ROOT_COUNT and ROOT as well, THRESHOLD_MIN in the four-state
simulation), mutants 30 of 30 and 19 of 20 and full coverage on the new RTL,
the pin file and its comparison in the floorplan check, the spare cells in
the placed database with the scan and floorplan check passing on them, and
the crossing entry of THRESHOLD_MIN. Release 1.1's ECO machinery left the
head.

RTL freeze: the RTL is frozen at commit `8cd26d2`, which synthesizes to
50,671 cells (6,840 um2, 7,510 um2 as a scan netlist) with that commit's
flow. At 46% starting utilization with the 7,022 um2 of macros this gives
the 209.088 x 151.2 um core (die 213.408 x 155.52 um), which is now fixed in
`flow/config.mk` and in the locked limits (specification, section
Floorplan). The floorplan check fails when a synthesis leaves 46% in that
core by more than half a point (run 9's gives 46.04%). Later RTL changes
need a reason from a report, a review or a failing test.

The spine clock is taken at 350 ps at every corner (design review F1,
closed). On run 9 every port meets setup and hold for a spine from 305.8 to
354.3 ps at SS and from 149.1 to 350.2 ps at FF (`make spine-window`).
Since release 2.0 the flow times the ports against 345 to 355 ps, and `make
spine-window` fails unless the window covers that range at both corners (it
fails on release 1.1's database, whose window at SS ends at 350.0 ps). The
floor of 379 ps under the clock balance target is derived in the
specification (section Clocks, resets and scan) and kept.

Open:

- Release 2.0 is not signed off. Run 21 ended `SIGNOFF FAIL` on output
  setup at SS (-19.0 ps, `m_axis_rpt_tdata[16]`), hold at FF at one RAM data
  pin (-7.3 ps) and one clock sink slew at TT (60.5 ps against 60 ps), and
  our clock report and spine window failed at SS. Run 22's swaps (no new
  wire) pass sign-off's `slack` and `clocks` on that layout; the full
  sign-off, `--release` and our own checks on the swapped database are still
  to run (`runs/run22_vt_swaps.rst` lists what ran).
- Run 22 sped up two buffers high in the register clock tree to mend one
  RAM data pin's hold, so every clock pin below them arrives earlier; the
  swaps were judged on the mode's worst slacks and endpoint counts, and
  mode shift only checked afterwards. The clock pin slew at typical is
  59.84 ps, 0.16 ps inside the limit, since the slew there is the wire's.
- A route of the changed nets alone (`ECO_ROUTE=changed`) does not converge
  on this block: the router's checker reads 603 violations on the base's
  routed database, on which the route had ended with none. So each ECO
  routes every net again (about 50 minutes at 14 threads); `make eco` keeps
  its routed database while the key of its inputs is unchanged.
- Release 2.0's release record, the review state of B1 and the integration
  notes' figures wait for a signed-off run.
- Release 1.0.1: hold on the report outputs at FF is thin, +0.2 ps at the
  worst, with seven outputs within 2 ps after `make eco-vt`, so the spine
  can come at most 0.2 ps later than 350 ps at FF. Setup at SS is +2.5 ps.
- The timing views are exact for the specification's port driver
  (`BUFx4_ASAP7_75t_L`) and 5 fF load. Away from them the tables follow a
  characterization with ideal ramps at the pins. Run 13 compares them with
  the flat netlist for `BUFx2` and `BUFx12f` drivers (within -0.8 to
  +1.3 ps) and loads of 1 to 20 fF; weaker drivers and other loads are not
  compared, and these comparisons are not part of release 1.0.1's run.
- The SDC views fix one reference pin a clock, chosen with both corners
  loaded, where sign-off picks one a corner; a budget timed with them
  moves by up to 0.71 ps against sign-off's (run 13 clock reports).
- The clock gates' clock pin slews (23.8 ps at SS at the worst, run 13) are
  reported but held to no limit, and sign-off's clock-pin check does not
  count them.
- The SRAM macros have typical timing views only, so slack on macro paths,
  power and IR drop are estimates, and the kit has no LVS deck (sign-off
  traces metal to pins).
- Release 1.1 leaves release 1.0.1's input `m_axis_rpt_tready` +0.02 ps
  of setup at SS after the ECO's full route (+2.5 ps before), so the spine
  window at SS ends at 350.0 ps instead of 354.3 ps and the top must deliver
  the spine at SS no later than 350 ps. Any change to the ECO or its inputs
  may take that path below zero.
- The route of the ECO's touched nets alone with every other wire held is
  not clean on this database (run 14, design review E3), so the ECO routes
  every signal and clock net again from kept guides (24,235 nets changed).
- `doc/integration.rst` gives the spine window of release 1.0.1 from run 9
  and of release 1.1 from run 16. The top still has to confirm that its
  spine lies inside it: at FF for release 1.0.1, where the window ends 0.2
  ps above 350 ps, and at SS for release 1.1, where it ends at 350.0 ps.

## Use

The tools come with the machine: OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus, KLayout, Python 3, and
the sign-off command `signoff`, which the project needs and which alone
decides what is signed off.

The test command, which continuous integration runs through `.ci/run`:

    make ci

It runs the model's checks, `signoff run signoff/prach.toml --only
lock,design,bench,mutants,coverage`, the four-state reset simulation (`make
xsim`), the flow through global placement with the spare cells and the
scan stitch, the pin register check on the synthesized database (`make
port-registers`), `signoff run --early` on the placed database, and the
floorplan and scan check, which also compares every pin with
`flow/pins/release_1_1.txt`. On a clean clone of `2a3aae7` with an empty
HOME it passed 7 of 7 steps in 24 minutes at 6 threads, sharing the
machine with run 21's detailed route at 8 threads.

`make signoff` runs outside CI: it builds from a clean checkout to GDS
(`make final`), applies the ECO on the routed database (`make eco`, below),
runs the whole `signoff run` and records its figures in `runs/signoff.csv`,
writes the hand-off views (`make views`: GDS, LEF abstract, netlists,
Liberty for setup and for hold and SPEF per corner, SDC per mode) and runs
our own checks: the views against the interface table, and the Liberty
models timed in a harness against sign-off's port slacks (`make
views-check`), the LEF abstract's outline and pins against the committed
pin file (`make lef-pins`), clock insertion and skew over every flop and
macro clock pin at SS and FF (`make clock-final`), the spine latency window
of the ports at SS and FF, which must cover 345 to 355 ps (`make
spine-window`), the SLVT share and utilization with the spares listed apart
(`make cell-report`), the spare cells (`make spare-report`), every ingest,
report and ring output driven by one flop through buffers only (`make
port-registers`), the scan shift
simulation through every chain of the final netlist (`make scan-sim`) and
the four-state simulation (`make xsim`). A kept `build/` folder redoes only
the stages whose inputs changed in content (`flow/scripts/stage_stamps.py`);
the clock tree settings in `flow/clock_tree.mk` are inputs of the tree
stage alone. `make grt` stops after global routing, where changes are
judged before detailed routing.

The flow reads `constraints/flow.sdc`: the mission-mode constraints with
`scan_en` left free, so that the resizer buffers the scan enable and repairs
hold on the scan paths, with 10 ps more hold margin on the port paths, and
with the neighbours' spine anywhere from 345 to 355 ps (early and late
source latency of `clk_spine`). Sign-off reads `constraints/func.sdc` and
`constraints/shift.sdc` unchanged. Every pin is placed from
`flow/pins/release_1_1.txt` (`flow/scripts/pins.tcl`), and the spare cells
are created after global placement (`flow/scripts/spare_cells.tcl`, then
`scan_stitch.tcl`). `make eco` (`flow/scripts/eco.tcl`) works on the final
database with the flow's extracted SPEF: it splits the clock leaf nets whose
sink slew at SS is over 65 ps (53 ps at TT, at the SS-to-TT ratio of 1.22
measured on run 2, against sign-off's 60 ps), removes the balance pad above
each clock pin later than 350 ps at SS unless it clocks a register at a data
port, repairs setup with 5 ps of margin and hold with 5 ps,
puts a buffer in front of each output that the hold repair leaves short
while its setup has room, legalizes only new and moved cells, and routes
every signal and clock net again from its guides (incremental routes failed
on runs 6 and 7, kept clock wires left the clk port open on run 7, and a
route of the changed nets alone, `ECO_ROUTE=changed`, stopped on DRT-1231 on
run 21). Its thread count is `ECO_CORES` (by default `NUM_CORES`). It
fails on any routing violation left and on a port that its net's wire does
not reach, and writes the variant `build/flow-run/results/asap7/prach/eco`,
which sign-off, the views and our own checks read. It then runs `make
eco-vt` (`flow/scripts/eco_vt.tcl`), which reads the ECO's routed database
and SPEF (`7_eco.odb`, `7_eco.spef`, kept while the key of the ECO's inputs
is unchanged) with `func.sdc` at SS, FF and TT and swaps cells for twins of
the other threshold voltage of the same shape, so no wire changes: SLVT to
LVT on paths within 2 ps of hold at FF, then LVT to SLVT, one cell at a time,
on the capture clock of hold misses left, on setup misses within 3 ps at SS,
on clock pins later than 349 ps at SS and on the drivers of clock pins over
59.5 ps at TT, each swap kept only if neither mode slack nor the count of
endpoints below the margins gets worse; then it checks mode shift with
`shift.sdc` and fails on a slack below zero. `make signoff` fails unless the command prints `SIGNOFF PASS` (it
returns 0 for open items too).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make picture`, `make picture-final`, `make
check-floorplan`, `make signoff-early`. The flow builds under
`build/flow-run`.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, model notes, verification, our own checks |
| `model/` | reference model, its checks, table and vector generators |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds our register-file model and a simulation model of the 256x128 RAM for Icarus |
| `tb/` | top-level testbench, scan shift and four-state testbenches |
| `tests/cases/` | vectors written by the model |
| `constraints/` | SDC of modes `func` and `shift` |
| `flow/` | ORFS configuration, our Tcl for synthesis, floorplan, pins, spare cells, grid, scan, clock gating and tree, ECO, reports, views and simulations; `flow/pins/` holds the generated pin placement |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, records and pictures |
