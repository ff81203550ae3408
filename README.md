# Bradano-PRACH

Bradano-PRACH is the random-access preamble detector of one beam-hopping group
in a regenerative satellite payload. It takes the six repeated 139-point
Zadoff-Chu blocks of an occasion on four antenna ports, correlates each port
and block against up to eight configured roots with a 256-point inverse
transform, sums the lag powers, and reports up to eight peaks per root with a
residual Doppler estimate. It is one flat ASAP7 block, `prach`, at 1.0625 GHz
(941 ps), with ten SRAM macros and about 50,000 placed cells, built with
OpenROAD-flow-scripts and our own Tcl.

![Run 7 final layout](runs/img/run7_final.png)

The picture is run 7's final layout (cells colored by unit): ingest RAMs in
two staggered pairs in the west, the four transform banks and two
accumulator RAMs east of them, reports and the ring in the north-east.

## Targets and results

Figures are from the runs named in the last column (table in `runs/runs.rst`).
Run 7 (`runs/run7_tree.rst`) takes run 6's placement through the clock tree
of commit `b493720` (the five largest clock gates split by region, a buffer
for each macro, a balance target of at least 379 ps) to GDS at 8 threads,
and the whole `signoff run` in both modes was made on its final layout
before the ECO. Run 6 (`runs/run6_head.rst`) is the head's flow from an
empty build folder to GDS with the earlier tree, with the whole `signoff
run` recorded in `runs/signoff.csv`. The design is not signed off: on run
7's final layout every check passed except slack, where one scan path misses
hold at FF by 0.17 ps, and our own clock report reads 353.5 ps at SS against
350 ps. `make eco` addresses both, but its routing on run 7 did not finish
clean (below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | setup +1.5 ps at SS, +50.5 ps at TT, +76.4 ps at FF | run 7 before the ECO, sign-off |
| Hold, 8 ps uncertainty | no violation | -0.17 ps at FF on one scan path (not met); +8.7 ps at SS, +7.7 ps at TT | run 7 before the ECO, sign-off |
| Throughput | 8-root occasion (ROOTS_MAX at two lanes) within 159,375 cycles | 147,904 cycles | bench `workload` (sign-off figure `bench_occasion_cycles`) |
| Bit-exact reports | every record equal to the model's | 16 of 16 bench items pass on RTL, 24 of 24 gate-level items | run 7, sign-off `bench`, `gatesim` |
| RTL to netlist | every register's next state equal | rtl and equiv pass | run 7, sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion with its reason | sign-off `coverage` |
| Cells | about 50,000 placed, at most 100,000 | 50,928 synthesized; 66,153 standard cells placed (47,634 logic cells in sign-off's count) | run 7 |
| Starting utilization | 46% | 45.83% at the floorplan, 51.44% final | run 7, `make cell-report` |
| Outline | about 1.4:1, long side east-west | 209.088 x 151.2 um core (1.38:1) | run 6 |
| Pins | ingest west, reports and ring east, clock mid-south | all 273 signal pins on their sides | floorplan check |
| Scan | full scan, 17 chains, clock gating | 9,166 scan flops in 17 chains, 111 clock gates on `scan_en`; `make scan-sim` passes on the final netlist | run 6, `make scan-sim` |
| Four-state start | no control output unknown after reset | passes | `make xsim` |
| Clock insertion | at most 350 ps at SS and FF, every flop and macro pin | SS 310.5 to 353.5 ps (not met), FF 188.4 to 228.0 ps, late arrivals with 5% derate | run 7 before the ECO, extracted, `make clock-reports` |
| Clock skew | at most 80 ps at SS and FF | SS 43.0 ps, FF 39.6 ps | same |
| Clock sink slew | sign-off's 60 ps at TT | 59.6 ps | run 7 before the ECO, sign-off `clocks` |
| SLVT share | at most 25% of cells | 0.84% of standard cells | run 7, `make cell-report` |
| Routing | no overflow, no violation | 0 overflow (13.0% usage), 0 violations, 300,860 um of wire | run 7 |
| Static IR drop | at most 3% per rail | 1.63% (11.4 mV) | run 7, sign-off `ir` |
| DRC, LVS | clean | 0 DRC violations beside the kit's 38,367 stock markers; LVS passes (metal traced to pins, the kit has no deck) | run 7, sign-off |
| Power | | 84.1 mW, 1.39 mW of it leakage | run 7, sign-off `power` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review tables
(plan, second review, two-lane change, clock structure), the bit-exact
reference model, the RTL of every unit at `LANES = 2`, the self-checking
testbench with mutants and full coverage, the constraints of both modes, the
flow from RTL to GDS (`make final`) with our own Tcl for the floorplan, pins,
grid, scan, clock gating and clock tree, the ECO stage (`make eco`), the
hand-off views (`make views`), and our own checks (`make clock-reports`,
`make cell-report`, `make scan-sim`, `make xsim`), each seen to fail once on
a bad input. Whole `signoff run`s in both modes have been made on final
layouts built from empty build folders (run 4 of `15fdf5c`, run 6 of the
flow of `eea3f78`) and on run 7's final layout; on run 7 every check passed
apart from the open items below, clocks included.

RTL freeze: the RTL is frozen at commit `8cd26d2`, which synthesizes to
50,681 cells (13,719 um2) with the flow of run 4; at 46% starting
utilization this gives the 209.088 x 151.2 um core (die 213.408 x 155.52 um)
of `flow/scripts/outline.tcl`. Later RTL changes need a reason from a report,
a review or a failing test. The synthesis of `3facede`, which keeps the RTL's
register names, gives 50,938 cells and the same outline.

Open (each with its figure and cause in `signoff/pending`):

- slack: one scan path misses hold at FF by 0.17 ps on run 7's final layout
  (setup +1.5 ps at SS). `make eco` repairs it on the extracted layout
  (182 cells on run 7), but its incremental routing on run 7 stopped on
  DRT-1231, and the second attempt left 1,022 violations (half of them on
  the double-spaced clock nets below the gates), so the ECO failed and no
  ECO result exists (`runs/run7_tree.rst`).
- Clock insertion: 353.5 ps at SS on run 7 against 350 ps (skew 43.0 ps;
  FF passes), on the `u_doppler.earlier` flops behind one gate that the
  balance padded on placement estimates. `make eco` removes such pads
  (7 on run 7), not yet on a finished layout.
- The spine's latency at FF (design review S1) is still an assumption of
  350 ps at every corner. The tree now meets hold on the report outputs at
  FF with the balance floor of 379 ps, so S1 no longer blocks the insertion
  target, but the integrator's figure is still needed.
- `make signoff` has not yet run uninterrupted from a clean checkout of the
  head: run 4 did for `15fdf5c`, run 6 for the flow of `eea3f78` up to
  routing, and run 7 restarted from run 6's placement.

## Use

The tools come with the machine: OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus, KLayout, Python 3, and
the sign-off command `signoff`, which the project needs and which alone
decides what is signed off.

The test command, which continuous integration runs through `.ci/run`:

    make ci

It runs the model's checks, `signoff run signoff/prach.toml --only
lock,design,bench,mutants,coverage`, the four-state reset simulation (`make
xsim`), the flow through global placement, `signoff run --early` on the
placed database, and the floorplan and scan check. On a clean clone of
`e2245bd` with an empty HOME it took 17.5 minutes at 6 threads, beside a
detailed route at 8.

`make signoff` runs outside CI: it builds from a clean checkout to GDS
(`make final`), applies the ECO on the routed database (`make eco`, below),
runs the whole `signoff run` and records its figures in `runs/signoff.csv`, writes the hand-off views
(`make views`: GDS, LEF abstract, netlists, Liberty and SPEF per corner, SDC
per mode) and runs our own checks: clock insertion and skew over every flop
and macro clock pin at SS and FF (`make clock-reports`), the SLVT share and
utilization (`make cell-report`), the scan shift simulation through every
chain of the final netlist (`make scan-sim`) and the four-state simulation
(`make xsim`). In run 4 the flow to GDS took 98.6 minutes at 8 threads
(59 of them detailed routing) and the sign-off run 25 minutes. In run 7 the
tree stage took 8 minutes, global route 11 and detailed route 70; each
attempt of the ECO's incremental routing takes 15 minutes an iteration. A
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
moved cells, routes their nets and their neighbours' nets again (all of them
again when the router stops on a pin without access, and it fails on any
violation left), and writes the variant
`build/flow-run/results/asap7/prach/eco`, which sign-off, the views and our
own checks read.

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
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, records and pictures |
