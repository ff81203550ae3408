# Bradano-PRACH

Bradano-PRACH is the random-access preamble detector of one beam-hopping group
in a regenerative satellite payload. It takes the six repeated 139-point
Zadoff-Chu blocks of an occasion on four antenna ports, correlates each port
and block against up to eight configured roots with a 256-point inverse
transform, sums the lag powers, and reports up to eight peaks per root with a
residual Doppler estimate. It is one flat ASAP7 block, `prach`, at 1.0625 GHz
(941 ps), with ten SRAM macros and about 50,000 placed cells, built with
OpenROAD-flow-scripts and our own Tcl.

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

## Release 1.1, in progress

Release 1.1 adds the ring register `THRESHOLD_MIN` (0x04), an absolute floor
under the detection threshold (`doc/interface.rst`, section Registers, and
`doc/specification.rst`, section Peak selection). Release 1.0.1 is frozen,
so the change is an ECO on its final database (`doc/eco_threshold_min.rst`):
the RTL and bench changes are patches in `eco/threshold_min/` that `make
eco-source` applies to a copy under `build/`, and `make eco-threshold-min`
synthesizes the patched RTL, copies the cones of the 32 new and 15 changed
registers into release 1.0.1's database (365 gates, 92 gates swept, no
existing cell moved), and routes it. The floor test has registers of its
own (`above_min`), so release 1.0.1's compare against the threshold stays
as its layout built it. `signoff/prach_eco.toml` signs it off with the same
limits, a `[frozen]` table and goals of its own, and `make signoff` runs it
and our own checks on the ECO's database after those of release 1.0.1.

State (run 15, `runs/run15_eco_threshold_min.rst`, scripts of `b71eef9` and
bench of `cdd4edd`, on run 12's database, not a clean build): `signoff run
signoff/prach_eco.toml` passed 29 checks, every one that judges the layout
(slack in both modes at SS, TT and FF, electrical, frozen, goals,
equivalence, gate-level bench, routing, DRC, LVS, power 84.11 mW, IR drop
1.63%), and failed only `record`, since that run did not record. Setup at
SS is +0.02 ps on release 1.0.1's input `m_axis_rpt_tready` (+2.5 ps on
release 1.0.1), hold at FF +2.3 ps, report outputs +2.5 ps of hold at FF
(+0.2 ps on release 1.0.1). 507 cells added, 92 removed, 0 moved; 24,235
nets rerouted. Our own checks pass on that database (views, views check 87
of 87, clock reports, spine window, cell report, scan simulation, four-state
simulation). The route of the touched nets alone with every other wire held
is not clean on this database (run 14), so the ECO routes every net again
from its kept guides. Release 1.1 is not signed off: the release run from a
clean checkout (`make signoff`, about 5 hours) has not been made.

![Release 1.0.1 final layout](runs/img/release_1.0_final.png)

The final layout (ECO variant) of run 12, identical byte for byte to run 9's picture, without fill, decap and tap cells, drawn
by `make picture-final`. Cells are colored by unit: ingest steel blue,
transform orange, detector green, Doppler estimator purple, report crimson,
sequencer brown and ring teal. A synthesized gate takes the color of the
unit whose cells it drives or is driven by, and the few that reach no unit
are light grey. Resizer buffers (hold, repair and port buffers) are sand, the
clock tree (buffers, balance pads, dummy loads and clock gates) is black,
the two reset synchronizers are dark grey, macros are outlined in dark red
and pins are blue. The ingest RAMs stand in two staggered pairs in the
west, the four transform banks and two accumulator RAMs east of them, and
reports and the ring in the north-east.

## Targets and results

Figures are from run 9, the release run of 1.0 (commit `4046ebb`), unless
the last column names another (table in `runs/runs.rst`). Run 12, the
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
(`4046ebb`, run 9) did the same with the earlier views.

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
354.3 ps at SS and from 149.1 to 350.2 ps at FF (`make spine-window`). The
floor of 379 ps under the clock balance target is derived in the
specification (section Clocks, resets and scan) and kept.

Open:

- Hold on the report outputs at FF is thin: +0.2 ps at the worst, with
  seven outputs within 2 ps after `make eco-vt`, so the spine can come at
  most 0.2 ps later than 350 ps at FF.
- Setup at SS is +2.5 ps.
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
- Release 1.1 (the `THRESHOLD_MIN` ECO) is not signed off: run 15 passed
  every layout check of its sign-off on a copy of run 12's database, but
  the release run from a clean checkout, `--record` and `--release` for both
  configurations, and the integration notes' figures for 1.1 are still to
  come. Its full route leaves release 1.0.1's input `m_axis_rpt_tready`
  +0.02 ps of setup at SS, so the release run passes only if it repeats run
  15 exactly, and the spine window at SS ends at 350.0 ps instead of 354.3.
  The route of the touched nets alone with every other wire held is not
  clean on this database (design review E3).
  Its bench does not read 0x04 in the first ring cycle after the core reset
  of the phases of `resets_min` that apply both resets, and the four-state
  reset simulation is not patched.
- `doc/integration.rst` gives the spine window from run 9. The top still
  has to confirm that its spine lies inside it at FF, where the window ends
  0.2 ps above 350 ps.

## Use

The tools come with the machine: OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus, KLayout, Python 3, and
the sign-off command `signoff`, which the project needs and which alone
decides what is signed off.

The test command, which continuous integration runs through `.ci/run`:

    make ci

It runs the model's checks, `signoff run signoff/prach.toml --only
lock,design,bench,mutants,coverage`, the release 1.1 patches and bench
(`make ci-eco`: the patches apply, their generated cases equal the model's,
and `signoff run signoff/prach_eco.toml --only lock,design,bench` passes),
the four-state reset simulation (`make
xsim`), the flow through global placement, `signoff run --early` on the
placed database, and the floorplan and scan check. On a clean clone of
`8f23ad9` with an empty HOME it took 16.5 minutes at 6 threads, beside the
release run at 8.

`make signoff` runs outside CI: it builds from a clean checkout to GDS
(`make final`), applies the ECO on the routed database (`make eco`, below),
runs the whole `signoff run` and records its figures in `runs/signoff.csv`, writes the hand-off views
(`make views`: GDS, LEF abstract, netlists, Liberty for setup and for hold
and SPEF per corner, SDC per mode) and runs our own checks: the views
against the interface table, and the Liberty models timed in a harness
against sign-off's port slacks (`make views-check`), clock insertion and skew over every flop and macro clock pin
at SS and FF (`make clock-reports`), the spine latency window of the ports
at SS and FF (`make spine-window`), the SLVT share and
utilization (`make cell-report`), the scan shift simulation through every
chain of the final netlist (`make scan-sim`) and the four-state simulation
(`make xsim`). In run 9, from a clean checkout at 8 threads, synthesis to
global route took 26 minutes, detailed route 62.5, the final report 3.5,
the ECO 57 (most of it its full route), `make eco-vt` with the reports and
GDS 7, the sign-off run 21 at `-j 5` and the views and our own checks 7:
3 h 4 min in all. Since run 10 the views characterize the two corners side
by side, which takes about 10 minutes instead of 3; run 12 took 3 h 6 min
in all, 15 of them for the views and our own checks. A
kept `build/` folder redoes only the stages whose inputs changed in content
(`flow/scripts/stage_stamps.py`); the clock tree settings in
`flow/clock_tree.mk` are inputs of the tree stage alone.

The flow reads `constraints/flow.sdc`: the mission-mode constraints with
`scan_en` left free, so that the resizer buffers the scan enable and repairs
hold on the scan paths, and with 20 ps more hold margin on the port paths.
Sign-off reads `constraints/func.sdc` and `constraints/shift.sdc` unchanged.
`make eco` (`flow/scripts/eco.tcl`) works on the final database with the
flow's extracted SPEF: it splits the clock leaf nets whose sink slew at SS is
over 65 ps (53 ps at TT, at the SS-to-TT ratio of 1.22 measured on run 2,
against sign-off's 60 ps), removes the balance pad above each clock pin later
than 345 ps at SS unless it clocks a register that launches to an output,
repairs setup with 5 ps of margin and hold with 5 ps, legalizes only new and
moved cells, and routes every signal and clock net again from its guides
(incremental routes failed on runs 6 and 7, and kept clock wires left the
clk port open on run 7). It fails on any routing violation left and on a
port that its net's wire does not reach, and writes the variant
`build/flow-run/results/asap7/prach/eco`, which sign-off, the views and our
own checks read. It then runs `make eco-vt` (`flow/scripts/eco_vt.tcl`),
which reads that variant's final database and SPEF with `func.sdc` and swaps
the SLVT cells on each path within 2 ps of hold at FF for LVT cells of the
same shape, so no wire changes. `make signoff` fails unless the command
prints `SIGNOFF PASS` (it returns 0 for open items too).

After the steps of release 1.0.1, `make signoff` runs the release 1.1 ECO
(`make eco-threshold-min`: `eco-synth`, `eco-cones`, `eco-apply`,
`eco-finish`, `eco-tmin-vt`) into the variant
`build/flow-run/results/asap7/prach/threshold_min`, then `signoff run
signoff/prach_eco.toml --record` and our own checks on that database, with
the views in `build/views_1_1`. `make eco-route-held` routes the touched
nets alone with every other wire held, and `make eco-repair` is the second
pass of repair and route for misses that the Vt swaps leave.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make picture`, `make check-floorplan`, `make signoff-early`.
The flow builds under `build/flow-run`.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, model notes, verification, our own checks |
| `model/` | reference model, its checks, table and vector generators |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds our register-file model and a simulation model of the 256x128 RAM for Icarus |
| `tb/` | top-level testbench, scan shift and four-state testbenches |
| `tests/cases/` | vectors written by the model |
| `constraints/` | SDC of modes `func` and `shift` |
| `flow/` | ORFS configuration, our Tcl for synthesis, floorplan, pins, grid, scan, clock gating and tree, reports, views and simulations |
| `signoff/` | sign-off configurations (release 1.0.1 and the release 1.1 ECO) and the locked limits |
| `eco/` | the release 1.1 patches of the RTL and the bench, and the ECO's list of changed registers |
| `runs/` | run table, records and pictures |
