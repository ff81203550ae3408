# Bradano-PRACH

Bradano-PRACH is the random-access preamble detector of one beam-hopping group
in a regenerative satellite payload. It takes the six repeated 139-point
Zadoff-Chu blocks of an occasion on four antenna ports, correlates each port
and block against up to eight configured roots with a 256-point inverse
transform, sums the lag powers, and reports up to eight peaks per root with a
residual Doppler estimate. It is one flat ASAP7 block, `prach`, at 1.0625 GHz
(941 ps), with ten SRAM macros and about 50,000 placed cells, built with
OpenROAD-flow-scripts and our own Tcl.

## Release 2.0.1: the kit's rules over the whole die

Release 2.0.1 is the layout of commit `1901414`, signed off by run 29
(`runs/run26_release_2.0.1.rst`, runs 25 to 29). It has release 2.0's
function, outline and pin positions, and differs from release 2.0's layout
where that breaks two of the kit's rules that the sign-off run does not
show:

- The clock pin is 0.024 um wide on M5, on release 2.0's track and as deep
  (`flow/pins/release_1_1.txt`); release 2.0's was 0.048 um, an even
  multiple of the minimum width, which the kit's rule M5.W.3 forbids.
  `flow/scripts/pins.tcl` stops on any pin whose width across its layer is
  not an odd multiple of the minimum (CI step `pins` sees a 0.048 um clock
  pin refused).
- Routed M3 keeps 25 nm from the 90 x 34 nm M3 pieces of the supply grid's
  M2-to-M5 via stacks, as the kit's rule M3.S.2 asks beside an edge of
  36 nm or less, by an M3 blockage 7 nm beyond each piece (15,658 of them,
  `flow/scripts/pdn_keepout.tcl`); in release 2.0 such gaps were 21 nm.
  The flow's deck codes that rule so that it never fires.

The gaps at short edges (kit's design rule manual, section M1 - M3 Design
Rules, S.2 to S.5) are measured by `make short-edges` on M1 to M3 over
the whole die, and by a deck of our own, `flow/drc/short_edges.drc`, that
the sign-off run's DRC runs on the whole GDS for M2 and M3 (`[decks] own`).
`make drc-full` runs the flow's deck on every part of the die, where the
sign-off run reads 71 of 352 windows. The ECO splits clock leaf nets over
55 ps at SS, gives the registers on split nets and those that they launch
into more hold margin in its hold repair, and `make eco-vt` may take a
register with a hold miss left to its SLVT twin.

Run 29 ran `make signoff NUM_CORES=8 ECO_CORES=14 SIGNOFF_JOBS=6` of
`1901414` on run 28's build folder, whose stages 1 to 6 run 26 had built
from an empty folder on a clean clone of `73ced43` (no stage input differs
since) and whose ECO route run 28 had made: `signoff run --record` ended
`SIGNOFF PASS prach: 28 passed` (DRC: the own deck's 8 rules ran with no
marker, no judged marker in the kit's deck), and every one of our own
checks in it passed (`make signoff: all steps passed`, with `drc-full` left
out of its steps); `make drc-full`, run on its own on the same GDS after
the sign-off run, failed on four rules (below; open). `signoff run --only drc
--seed 7`, whose windows cover the clock pin, passed on the same database
with no M5.W.3 marker. `signoff run --release` was not run on release
2.0.1.

| Figure | Release 2.0 (run 23) | Release 2.0.1 (run 29) | Source |
|---|---|---|---|
| Setup at SS | +3.2 ps | +2.8 ps, `m_axis_rpt_tdata[21]`; +4.8 ps register to register | sign-off `slack` |
| Hold at FF | +1.7 ps | +0.48 ps, scan link `u_ingest.word_data[1][65]` to `[1][64]` | sign-off `slack` |
| Hold of the report outputs at FF | +16.4 ps | +16.2 ps, `m_axis_rpt_tdata[38]` | sign-off `slack` |
| Clock sink slew at TT | 59.84 ps | 50.74 ps, limit 60 ps | sign-off `clocks` |
| Standard-cell area | 9,172 um2 | 9,192 um2 | sign-off figures |
| Power, IR drop | 83.95 mW, 1.63% | 83.93 mW, 1.63% | sign-off `power`, `ir` |
| Gaps at short edges, M2 and M3 | not measured | none on the whole die | `make short-edges`, own deck in sign-off `drc` |
| Gaps at short edges, M1 | not measured | 12,327 of S.2, 6,528 of S.4, 2,645 of S.5, none in the kit's cells; measured, not judged (open) | `make short-edges` |
| The flow's deck, whole die | 71 of 352 windows | 48 tiles, every part of the die: FAIL on 4 rules that the flow's example block does not break, M1.S.6 (167 markers), M1.S.4-5 (1), and V6.M7.AUX.2 and V7.M8.AUX.2 in the grid's via masters (open); no M5.W.3 marker | `make drc-full` |
| `clk` insertion at SS, skew | 291.1 to 348.6 ps, 57.5 ps | 299.2 to 349.0 ps, 49.8 ps | `make clock-final` |
| `clk` insertion at FF, skew | 187.3 to 229.3 ps, 42.0 ps | 186.0 to 229.4 ps, 43.4 ps | `make clock-final` |
| Spine window at SS | 329.3 to 359.5 ps | 328.8 to 363.1 ps | `make spine-window` |
| Spine window at FF | 158.2 to 366.3 ps | 158.8 to 366.1 ps | `make spine-window` |
| SLVT share, utilization | 1.13%, 51.74% final | 1.13%, 51.81% final | `make cell-report` |
| Views | 12 files, check 87 of 87 | 12 files, check 87 of 87 | `make views`, `make views-check` |

![Run 29 final layout](runs/img/run29_final.png)

Release 2.0.1's final layout (run 29), drawn as for release 1.1 below.

To rebuild release 2.0.1, run `make signoff NUM_CORES=8 ECO_CORES=14` on a
clean checkout of `1901414` beside the lock. No run has yet built
`1901414` from an empty build folder: run 26 built stages 1 to 6 of
`73ced43` from one, and nothing that those stages read has changed since.
Since `make drc-full` fails on run 29's GDS (open, below), such a
`make signoff` ends with that step failed and every other one passed, as
run 29 and its separate `make drc-full` did.

## Release 2.0: signed off

Release 2.0 is the layout of commit `922e532`, signed off by run 23
(`runs/run23_release_2.0.rst`). Its layout breaks two of the kit's rules
that the sign-off run does not show, M5.W.3 at the clock pin and M3.S.2
beside the grid's via stacks; release 2.0.1 above mends both and replaces
it. It is release 1.1's function built from RTL to GDS by
the same flow, with THRESHOLD_MIN in the RTL, 49 groups of spare cells
placed with the logic (specification, section Spare cells), every pin at
release 1.1's position (`flow/pins/release_1_1.txt`), every port timed
against a spine anywhere from 345 to 355 ps, and every ingest, report and
ring output the output of one register of its own: `s_axis_ing_tready`,
`m_axis_rpt_tvalid` and `m_axis_rpt_tlast` are cleared from the core reset
synchronizer's output, one edge ahead of the other `clk` registers, which
reset from one register more (interface, section Resets, gives the edges).
`make port-registers` checks that structure and runs in CI.

Run 23 ran `make signoff NUM_CORES=8 ECO_CORES=14 SIGNOFF_JOBS=6` on a
clean clone of `922e532` beside the lock, on run 21's kept build folder:
the stage stamps kept stages 1 to 6 (built in run 21 from an empty folder)
and the ECO's key kept its routed database, since no input differs in
content, and `make eco-vt` made run 22's 34 swaps to SLVT again. `signoff
run --record` ended `SIGNOFF PASS prach: 28 passed`, every one of our own
checks passed (`make signoff: all steps passed`), and `signoff run
--release` on the same database ended `SIGNOFF PASS prach: 29 passed`.

| Figure | Release 1.1 (run 16) | Release 2.0 (run 23) | Source |
|---|---|---|---|
| Setup at SS | +0.02 ps | +3.2 ps, `m_axis_rpt_tdata[9]` | sign-off `slack` |
| Hold at FF | +2.3 ps | +1.7 ps, `u_ingest.tlast_q_reg` to a scan input | sign-off `slack` |
| Hold of the report outputs at FF | +2.5 ps | +16.4 ps, `m_axis_rpt_tdata[3]` | sign-off `slack` |
| Clock sink slew at TT | `clocks` passes | 59.84 ps, limit 60 ps | sign-off `clocks` |
| Standard-cell area | 9,146 um2 | 9,172 um2 | sign-off figures |
| Synthesized cells | 51,091 | 51,211 | sign-off figures |
| Power, IR drop | 84.11 mW, 1.63% | 83.95 mW, 1.63% (VSS; VDD 1.58%) | sign-off `power`, `ir` |
| `clk` insertion at SS, skew | 301.0 to 349.5 ps, 48.5 ps | 291.1 to 348.6 ps, 57.5 ps | `make clock-final` |
| `clk` insertion at FF, skew | 186.7 to 226.3 ps, 39.5 ps | 187.3 to 229.3 ps, 42.0 ps | `make clock-final` |
| Spine window at SS | 308.0 to 350.0 ps | 329.3 to 359.5 ps | `make spine-window` |
| Spine window at FF | 149.8 to 352.5 ps | 158.2 to 366.3 ps | `make spine-window` |
| SLVT share | | 1.13% of standard cells | `make cell-report` |
| Utilization | | 45.89% at the floorplan, 51.74% final | `make cell-report` |
| Spare cells | | 49 groups of 17 cells, worst reach 19.3 um | `make spare-report` |
| Views | | 12 files; views check 87 of 87 | `make views`, `make views-check` |

How release 2.0 got there (run records `runs/run17_release_2.0_trial.rst`
to `runs/run23_release_2.0.rst`): run 18 ended `SIGNOFF FAIL` on
`m_axis_rpt_tvalid`, which was then gated by the core reset net, on 16
`scan_out` pins without a port buffer and on 25 slew misses at FF; runs 19
and 20 were stopped before sign-off. Run 21 built `f7fe23a`, with the pins
registered, from an empty folder to the routed base, and the ECO of
`408f46b`, which routes every net again, left three misses (output setup at
SS -19.0 ps at `m_axis_rpt_tdata[16]`, hold at FF -7.3 ps at a RAM data pin,
clock sink slew at TT 60.5 ps). Run 22's `make eco-vt` of `f2404ad` mended
them by swaps between LVT and SLVT twins of the same shape on the ECO's
routed database, with no new wire, and passed sign-off's `slack` and
`clocks`; run 23 is the whole sign-off of that database.

![Run 21 final layout](runs/img/run21_final.png)

Release 2.0's final layout, drawn from run 21's database; `make
picture-final` on run 23's swapped database draws the same picture byte for
byte. It is drawn as for release 1.1 below: cells by unit, resizer buffers
sand, the clock tree black, spares magenta, macros dark red.

To rebuild release 2.0, run `make signoff NUM_CORES=8 ECO_CORES=14` on a
clean checkout of `922e532` beside the lock. Run 24
(`runs/run24_release_2.0_rebuild.rst`) did so with an empty build folder in
3 h 9 min: `SIGNOFF PASS prach: 28 passed`, our own checks all passed, and
the final DEF, netlist and SPEF are equal to run 23's, whose stages had been
kept from run 21's build.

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

Figures are from run 29, the sign-off run of release 2.0.1 (layout of
commit `1901414`, `runs/run26_release_2.0.1.rst`), unless the last column
names another run (table in `runs/runs.rst`). Run 29 kept run 26's stages
(built from an empty folder) and run 28's ECO route, so figures of global
routing come from run 26. Releases 1.0.1 to 2.0 have the figures given in
their sections above and in their run records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | setup +2.8 ps at SS (`m_axis_rpt_tdata[21]`), +4.8 ps register to register | run 29, sign-off `slack` |
| Hold, 8 ps uncertainty | no violation | +0.48 ps at the worst (a scan link at FF), both modes, every corner; outputs +16.2 ps at FF | run 29, sign-off `slack` |
| Throughput | 8-root occasion (ROOTS_MAX at two lanes) within 159,375 cycles | 147,904 cycles | run 29, bench `workload` (sign-off figure `bench_occasion_cycles`) |
| Bit-exact reports | every record equal to the model's | 16 of 16 bench items pass on RTL, 24 of 24 gate-level items | run 29, sign-off `bench`, `gatesim` |
| RTL to netlist | every register's next state equal | rtl and equiv pass (one of 29,388 compare points, `u_sequencer.root_count[4]`, rests on 20,000 random cycles) | run 29, sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (one proved equivalent; mutant 110 survives, argued in `doc/verification.rst`, section Mutants) | run 29, sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion with its reason | run 29, sign-off `coverage` |
| Cells | about 50,000 placed, at most 100,000 | 51,211 synthesized; 67,351 standard cells placed, spares included (47,875 logic cells in sign-off's count) | run 29, `make cell-report`, sign-off `size` |
| Starting utilization | 46% | 45.89% at the floorplan, 51.81% final | run 29, `make cell-report` |
| Outline | about 1.4:1, long side east-west, fixed at RTL freeze; die at most 33,190 um2 | 209.088 x 151.2 um core (1.38:1), die 213.408 x 155.52 um (33,189 um2) | run 29, sign-off `goals` |
| Pins | ingest west, reports and ring east, clock mid-south; release 1.1's positions | all 273 signal pins on their sides, each at release 1.1's position; the clock pin 0.024 um wide (kit's rule M5.W.3) | run 29, `make lef-pins` |
| Scan | full scan, 17 chains, clock gating | 9,248 scan flops in 17 chains, 122 clock-gate cells; `make scan-sim` passes on the final netlist | run 29, `make scan-sim` |
| Four-state start | no control output unknown after reset | passes | run 29, `make xsim` |
| Registered ports | every ingest, strobe, report and ring output registered at the pin | 84 of 84 outputs driven by one flop through buffers and inverters only | run 29, `make port-registers` |
| Clock insertion | at most 350 ps at SS and FF, every flop and macro pin | SS 299.2 to 349.0 ps, FF 186.0 to 229.4 ps, late arrivals with 5% derate | run 29, extracted, `make clock-final` |
| Clock skew | at most 80 ps at SS and FF | SS 49.8 ps, FF 43.4 ps | same |
| Clock sink slew | sign-off's limits | `clocks` passes (16 of 16); 50.74 ps at TT, limit 60 ps | run 29, sign-off |
| SLVT share | at most 25% of cells | 1.13% of standard cells | run 29, `make cell-report` |
| Routing | no overflow, no violation | 0 overflow at global route (run 26), 0 violations after the ECO's route, 309,926 um of wire | run 29, sign-off `routing` |
| Static IR drop | at most 3% per rail | 1.63% (11.4 mV, VSS; VDD 1.58%) | run 29, sign-off `ir` |
| DRC, LVS | clean | sign-off: 0 DRC violations beside the kit's 38,501 stock markers (71 of 352 windows), own deck of gaps at short edges on M2 and M3 over the whole GDS clean; LVS passes (metal traced to pins, the kit has no deck). Whole die: `make drc-full` fails on M1.S.6 (167), M1.S.4-5 (1) and the grid's V6.M7.AUX.2 and V7.M8.AUX.2 via masters (open); M1 gaps at short edges measured, not judged | run 29, sign-off, `make short-edges`, `make drc-full` |
| Power | | 83.93 mW at TT | run 29, sign-off `power` |
| Spine latency | ports meet setup and hold against the neighbours' spine from 345 to 355 ps | window SS 328.8 to 363.1 ps, FF 158.8 to 366.1 ps | run 29, `make spine-window` |
| Views | LEF pins as the interface table; Liberty models timed in a harness within 2 ps of sign-off's port slacks on the optimistic side; clock tree paths within 1 ps of the clock table | 87 of 87 items pass: at most 0.6 ps more slack than sign-off (scan budget rounding), inputs with BUFx2 and BUFx12f within -0.3 to +0.8 ps of the flat netlist; clock tree paths within 0.1 ps | run 29, `make views-check` |
| Spare cells | 49 groups placed with the logic | 49 groups of 17 cells, worst reach 19.3 um | run 29, `make spare-report` |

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
seen to fail once on a bad input. Release 1.0.1 is signed off and released:
one uninterrupted `make signoff` of `d86643a` from a clean checkout beside
the lock (run 12) ended `SIGNOFF PASS prach` with nothing pending, `signoff
run --release` ended `SIGNOFF PASS prach: 29 passed`, and our own checks
passed, the views check among them (`runs/release_1.0.1.rst`). Release 1.0
(`4046ebb`, run 9) did the same with the earlier views. Release 1.1
(`728c1a1`, run 16) adds `THRESHOLD_MIN` by an ECO on that layout: one
`make signoff` from a clean checkout ended `SIGNOFF PASS` for `prach` and
for `prach_eco`, `--release` passed for both, and our own checks passed on
both databases (`runs/release_1.1.rst`).

Release 2.0 (layout of `922e532`, run 23) was signed off: one `make
signoff` on a clean clone beside the lock ended `SIGNOFF PASS prach: 28
passed` with nothing pending, our own checks all passed, and `signoff run
--release` ended `SIGNOFF PASS prach: 29 passed` (`runs/run23_release_2.0.rst`).
Closed with it, and run in CI: every ingest, report and ring output
registered at the pin, checked on the synthesized netlist (`make
port-registers`, seen to fail on `b800152`) and on the final one in run 23,
and the bench's model of the new core reset edges, with a check that no
handshake completes on an edge at which the core resets (seen to fail on
five faulty copies of the RTL, `doc/verification.rst`); THRESHOLD_MIN in
the RTL and bench with release 1.1's bench gaps closed (the read of 0x04
when a ring reset follows a core reset within 0 to 120 clk cycles, boundary
commits that change ROOT_COUNT and ROOT as well, THRESHOLD_MIN in the
four-state simulation), mutants 30 of 30 and 19 of 20 and full coverage on
the new RTL, the pin file and its comparison in the floorplan check, the
spare cells in the placed database with the scan and floorplan check
passing on them, and the crossing entry of THRESHOLD_MIN. Release 1.1's ECO
machinery left the head.

Release 2.0.1 (layout of `1901414`, run 29) is signed off and replaces
release 2.0, whose layout breaks the kit's rules M5.W.3 (the clock pin) and
M3.S.2 (routed M3 beside the grid's via stacks) where the sign-off run does
not look: `make signoff` on a clean clone beside the lock, on a build
folder whose stages and ECO route the stamps and the ECO's key kept, ended
`SIGNOFF PASS prach: 28 passed` with nothing pending, the own deck of gaps
at short edges on M2 and M3 clean over the whole GDS, and our own checks
passed but `make drc-full`, which fails on four rules of the flow's deck
(open, below; `runs/run26_release_2.0.1.rst`). Closed with it: the clock
pin's width (odd multiples of the layer's minimum only, refused otherwise
by `flow/scripts/pins.tcl`, CI step `pins`), the M3 keep-outs at the
grid's via stacks, and the gaps at short edges on M2 and M3 (S.2 to S.5)
over the whole die, checked by `make short-edges` and by the own deck in
the sign-off run's DRC, both seen to fail on drawn gaps below each rule in
CI (`short-edges`).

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
fails on release 1.1's database, whose window at SS ends at 350.0 ps). On
release 2.0.1 (run 29) the window is 328.8 to 363.1 ps at SS and 158.8 to
366.1 ps at FF. The
floor of 379 ps under the clock balance target is derived in the
specification (section Clocks, resets and scan) and kept.

Open:

- Release 2.0.1's margins are thin: worst hold +0.48 ps at FF (the scan
  link `u_ingest.word_data[1][65]_reg` to `[1][64]_reg/SI`, flop to flop,
  launched from a split clock leaf; its capture register is an SLVT twin,
  `make eco-vt` step 2b) and worst setup +2.8 ps at SS
  (`m_axis_rpt_tdata[21]`). Any change to the layout may undo them.
- Gaps at short edges on M1 (the kit's design rule manual, section M1 - M3
  Design Rules, S.2 to S.5) are measured and not judged: run 29 has 12,327
  of S.2, 6,528 of S.4 and 2,645 of S.5, none in the kit's cells alone.
  The block draws on M1 only the rails and the router's V1 landing pads,
  so each involves one of those; on the flow's example block every M1 gap
  (84, 19 and 10) is at a V1 landing pad. The router's rules do not keep
  them, and no fix has been tried. The flow's deck codes these rules so
  that they never fire, so the sign-off run does not see them either.
- The kit's deck marks rules that the flow's example block breaks too
  (38,501 markers in 16 rules in run 29's 71 windows: M4 to M7 tip-to-tip
  and parallel-run rules S.3 to S.5, which the technology LEF does not give
  the router, the grid's via enclosure rules V*.M*.AUX.2, M1.S.2, V1.S.4 and
  others). The sign-off run and `make drc-full` count them and do not judge
  them.
- `make drc-full` (the flow's deck on every part of the die, judged
  against the flow's example block built here) fails on run 29's GDS
  (`runs/reports/run29_drc_full.txt`) on four rules that the example does
  not break: M1.S.6 (M1 corner to corner, 20 nm) at 167 places and
  M1.S.4-5 at one, and V6.M7.AUX.2 and V7.M8.AUX.2 in the grid's via
  masters `VIA_via6_7_544_288_3_2_340_80` and `VIA_via7_8_544_1600_21_7_78_78`.
  Six of the M1 markers were looked at, and each lies at a router V1
  (`VIA_VIA12`) beside a cell's M1 pin, as the M1 gaps at short edges do;
  the other 162 were not. The two via rules ask a via as wide as the metal
  across it, which no via inside a wider grid strap can be; the example's
  grid breaks the same rule on M5 and M6 (V4.M5.AUX.2, V5.M6.AUX.2) but has
  no M7 or M8. The sign-off run counts all four among the rules that stock
  blocks break. No fix has been tried. The report prints one rule name,
  LIG.LISD.S.7, with its description run on (a flaw of the report's text;
  that rule is only in the kit's cells).
- `signoff run --release` was not run on release 2.0.1, and no run has
  built `1901414` from an empty build folder (run 26 built stages 1 to 6
  of `73ced43` from one).
- The ECO's settings that release 2.0.1 needed, the clock leaf split above
  55 ps at SS, 18 ps of hold uncertainty on split nets in its hold repair
  and the 20 ps reach of that uncertainty, were chosen from runs 26 to 28,
  not derived.
- A route of the changed nets alone (`ECO_ROUTE=changed`) does not converge
  on this block: the router's checker reads 603 violations on the base's
  routed database, on which the route had ended with none. So each ECO
  routes every net again (about 50 minutes at 14 threads); `make eco` keeps
  its routed database while the key of its inputs is unchanged.
- Release 1.0.1: hold on the report outputs at FF is thin, +0.2 ps at the
  worst, with seven outputs within 2 ps after `make eco-vt`, so the spine
  can come at most 0.2 ps later than 350 ps at FF. Setup at SS is +2.5 ps.
- The timing views are exact for the specification's port driver
  (`BUFx4_ASAP7_75t_L`) and 5 fF load. Away from them the tables follow a
  characterization with ideal ramps at the pins. `make views-check`
  compares them with the flat netlist for `BUFx2` and `BUFx12f` drivers
  (release 2.0.1, run 29: within -0.3 to +0.8 ps; release 2.0, run 23:
  -0.2 to +0.8 ps; release 1.0.1, run 13:
  -0.8 to +1.3 ps) and loads of 1 to 20 fF; weaker drivers and other loads
  are not compared, and these comparisons are not part of release 1.0.1's
  run.
- The SDC views fix one reference pin a clock, chosen with both corners
  loaded, where sign-off picks one a corner; a budget timed with them
  moves by up to 0.71 ps against sign-off's (run 13 clock reports).
- The clock gates' clock pin slews (39.9 ps at SS at the worst on release
  2.0.1, run 29; 43.7 ps on release 2.0, run 23; 23.8 ps on release 1.0.1, run 13) are reported but held to
  no limit, and sign-off's clock-pin check does not count them.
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
- `doc/integration.rst` gives the spine window of release 1.0.1 from run 9,
  of release 1.1 from run 16, of release 2.0 from run 23 and of release
  2.0.1 from run 29. The top still
  has to confirm that its spine lies inside it: at FF for release 1.0.1,
  where the window ends 0.2 ps above 350 ps, and at SS for release 1.1,
  where it ends at 350.0 ps; those of releases 2.0 and 2.0.1 cover 345 to
  355 ps at both corners.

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
port-registers`), `signoff run --early` on the placed database, the
floorplan and scan check, which also compares every pin with
`flow/pins/release_1_1.txt`, the pin file placed by `flow/scripts/pins.tcl`
with a copy whose `clk` pin breaks the kit's width rule refused (`ci-pins`),
and both checks of the gaps at short edges on drawn layouts with each gap
just below and at its rule (`ci-short-edges`). On a clean clone of `a24ecdd`
with an empty HOME it passed 9 of 9 steps in 18 minutes at 6 threads,
sharing the machine with a detailed route at 8 threads.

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
port-registers`), the gaps at short edges on M1 to M3 over the whole die
(`make short-edges`), the flow's KLayout deck on every part of the die
(`make drc-full`, which builds the flow's example block `gcd` for the rules
that a stock block breaks; `doc/clock_and_cell_reports.rst`, section Layout
rules over the whole die), the scan shift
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
sink slew at SS is over 55 ps (the slowest leaves are wire-dominated, so
their slew at TT, where sign-off's limit is 60 ps, is about the same), removes the balance pad above
each clock pin later than 350 ps at SS unless it clocks a register at a data
port, repairs setup with 5 ps of margin and hold with 5 ps (the
registers on split clock nets, and those within 20 ps of hold that they
launch into, with 18 ps of hold uncertainty in place of `func.sdc`'s 8 ps,
since until the route a split half keeps the whole net's parasitics),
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
on the capture clock of hold misses left and then, for a miss still left,
on its own capture register, on setup misses within 3 ps at SS,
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
