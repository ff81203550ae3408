# Bradano-PRACH

Bradano-PRACH is the random-access preamble detector of one beam-hopping group
in a regenerative satellite payload. It takes the six repeated 139-point
Zadoff-Chu blocks of an occasion on four antenna ports, correlates each port
and block against up to eight configured roots with a 256-point inverse
transform, sums the lag powers, and reports up to eight peaks per root with a
residual Doppler estimate. It is one flat ASAP7 block, `prach`, at 1.0625 GHz
(941 ps), with ten SRAM macros and about 50,000 placed cells, built with
OpenROAD-flow-scripts and our own Tcl.

## Release 2.0, in progress

Release 2.0 is the next base: release 1.1's function built from RTL to GDS
by the same flow, with THRESHOLD_MIN in the RTL, 49 groups of spare cells
placed with the logic (specification, section Spare cells), every pin at
release 1.1's position (`flow/pins/release_1_1.txt`) and every port timed
against a spine anywhere from 345 to 355 ps. It is not signed off yet.

The first release run, run 18 (`runs/run18_release_2.0_attempt.rst`), ran
one `make signoff` of `0b3774e` from a clean checkout beside the lock. The
flow reached GDS with 0 overflow and 0 routing violations, and `signoff run
--record` ended `SIGNOFF FAIL prach (not signed off): 26 passed; failed:
slack, electrical` (bench 16 of 16, crossings with THRESHOLD_MIN,
equivalence, gate-level simulation, DRC, LVS and IR drop among those
passed):

| Item | Run 18 | Cause | Fix |
|---|---|---|---|
| `slack` output setup at SS | -50.6 ps, `m_axis_rpt_tvalid` | the ECO's hold repair used HB delay cells (no dont_use list) and judged setup before the new nets had wires | `94cd992`: the flow's dont_use list and 15 ps of setup margin in the ECO's hold repair |
| `slack` output hold at FF | -2.3 ps, `m_axis_rpt_tvalid` | the ECO buffered short outputs only at their ports, and this one shares its last gate with the reset path | `cf78e01`: the buffer goes before the pin nearest the port whose setup has room |
| `electrical` port buffers | 16 `scan_out` pins driven straight from a flop | the stitch now follows the flow's port buffering | `d3d552d`: a port buffer on each scan output |
| `electrical` slew at FF | 25 pins up to 5 ps over 320 ps | the flow's `repair_design` worked to the limit itself on estimated wires | `6211b76`: `SLEW_MARGIN = 10` (10% under the limit) |
| own clock report at SS | `clk` up to 354.0 ps, limit 350 ps | the tree's balance target (379 ps on placement estimates) leaves the latest groups near 350 ps once extracted, and the ECO took pads out only above pins later than 345 ps | `6211b76`, `f27319d`: the ECO takes gate pads out above pins later than 340 ps, in up to three rounds, keeping those above registers at data ports |

Repeated on run 18's final database up to the route, the ECO with the first
two fixes left every report output within 3.3 ps of the flow's hold margin
(+9.2 ps against a 355 ps spine at FF for `m_axis_rpt_tvalid`). Our own
checks on run 18's database: the spare report passes (49 groups, 833
cells, 87.2 um2, every control register within 19.6 um of a group), the
cell report passes (SLVT 1.20%, utilization 45.88% at the floorplan and
51.91% final), and the spine window fails with `m_axis_rpt_tvalid` at both
ends (SS from 381.8 ps, FF up to 347.7 ps) while `m_axis_rpt_tready` holds
+13.2 ps of setup at SS with the spine at 350 ps (the window reaches 363.2
ps there). The clock report fails at SS: `clk` arrives from 275.2 to
354.0 ps, over the 350 ps limit, with 78.8 ps of skew (FF 176.1 to 233.8
ps). The views check passed 87 of 87 items, and `make lef-pins` found the
outline and all 273 pins equal to release 1.1's. Run 19
(`runs/run19_release_2.0_start.rst`) started the next release run from
`6211b76` and was stopped in detailed routing once a trial of the ECO had
put its new `repair_design` step in doubt.

Run 20 (`runs/run20_release_2.0_base.rst`), one `make signoff` of
`f27319d` from a clean checkout beside the lock, reached the routed base
(0 overflow, 0 routing violations) and was stopped as the ECO's route began,
since on this machine the ECO's full route and the sign-off run after it
would have ended past the session's landing point. It has no sign-off
verdict. On its routed base, before any ECO, sign-off's `electrical` (the
slew misses are gone with the 10% slew margin) and `clocks` pass, setup
passes at both corners (+8.8 ps at SS), and `slack` fails only on hold at
FF: `m_axis_rpt_tvalid` -8.9 ps, `m_axis_rpt_tdata[26]`, `[62]` and `[38]`
-5.7 to -1.7 ps, and one scan link -0.8 ps. Our clock reports pass at both
corners (`clk` 307.9 to 348.5 ps at SS, skew 40.6 ps; 188.0 to 227.3 ps
at FF), and the spine window passes at SS (318.8 to 358.8 ps) and fails at
FF (153.5 to 341.1 ps, bound by `m_axis_rpt_tvalid`'s hold). The routed
base therefore needs a few hold buffers and no pad removal or full route;
`m_axis_rpt_tvalid`'s worst hold path runs from the core reset
synchronizer through the reset fanout, and no pin on it holds the 30 ps of
setup at SS that the ECO asks for before it adds a buffer (run 18's worst
setup miss was on the same path), so its fix needs a change of structure
there or a finer cost of the buffer.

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

Closed for release 2.0 at the head, and run in CI: THRESHOLD_MIN in the RTL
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

- Release 2.0 is not signed off. Run 18 ended `SIGNOFF FAIL` on
  `m_axis_rpt_tvalid` (setup at SS -50.6 ps, hold at FF -2.3 ps), on 16
  `scan_out` pins without a port buffer and on 25 pins of slew at FF up to
  5 ps over the limit, and our clock report found `clk` at SS up to
  354.0 ps, over the 350 ps limit (skew 78.8 ps), at transform registers
  that the new placement put in the north-west pocket. The fixes of the
  first three are committed and were tried on run 18's database only up to
  the ECO's route; those of the slew misses (a 10% slew margin in the
  flow) and of the clock insertion (the ECO's pad search at 340 ps) are
  committed. On run 20's routed base, before the ECO, the slew checks pass
  and the clock is inside both limits; the ECO's pad search at 340 ps then
  removed 31 pads that the base did not need removed, and the ECO's route
  and sign-off did not run (run 20 stopped). Left on that base: hold at FF
  on four report outputs (`m_axis_rpt_tvalid` -8.9 ps) and one scan link
  (-0.8 ps), and the spine window at FF, which ends at 341.1 ps.
- A clean `make signoff` takes about six hours on this machine, whose
  detailed routing ran 1.9 times as long as run 18's: the ECO's full route
  alone takes about two. The release run needs an ECO that routes only what
  it changes. The spine window and clock reports of release 2.0 are not yet met, and
  its release record, review state B1 and integration notes wait for the
  release run.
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
scan stitch, `signoff run --early` on the placed database, and the
floorplan and scan check, which also compares every pin with
`flow/pins/release_1_1.txt`. On a clean clone of `8b65bf9` with an empty
HOME it passed 6 of 6 steps in 36.9 minutes at 6 threads, sharing the
machine with an 8-thread ECO trial (17.0 minutes for `d3d552d` beside run
18's lighter checks).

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
(`make cell-report`), the spare cells (`make spare-report`), the scan shift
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
each clock pin later than 345 ps at SS unless it clocks a register that
launches to an output, repairs setup with 5 ps of margin and hold with 5 ps,
puts a buffer in front of each output that the hold repair leaves short
while its setup has room, legalizes only new and moved cells, and routes
every signal and clock net again from its guides (incremental routes failed
on runs 6 and 7, and kept clock wires left the clk port open on run 7). It
fails on any routing violation left and on a port that its net's wire does
not reach, and writes the variant `build/flow-run/results/asap7/prach/eco`,
which sign-off, the views and our own checks read. It then runs `make
eco-vt` (`flow/scripts/eco_vt.tcl`), which reads that variant's final
database and SPEF with `func.sdc` and swaps the SLVT cells on each path
within 2 ps of hold at FF for LVT cells of the same shape, so no wire
changes. `make signoff` fails unless the command prints `SIGNOFF PASS` (it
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
