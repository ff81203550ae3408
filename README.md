# Bradano-PRACH

Bradano-PRACH is the random-access preamble detector of one beam-hopping group
in a regenerative satellite payload. It takes the six repeated 139-point
Zadoff-Chu blocks of an occasion on four antenna ports, correlates each port
and block against up to eight configured roots with a 256-point inverse
transform, sums the lag powers, and reports up to eight peaks per root with a
residual Doppler estimate. It is one flat ASAP7 block, `prach`, at 1.0625 GHz
(941 ps), with ten SRAM macros and about 50,000 placed cells, built with
OpenROAD-flow-scripts and our own Tcl.

![Trial placement](runs/img/trial_place.png)

The picture is the trial placement (run record *Trial placement at two lanes*): ingest RAMs
in two staggered pairs in the west, the four transform banks and two
accumulator RAMs east of them, cells colored by unit.

## Targets and results

Figures are from the runs named in the last column (table in `runs/runs.rst`).
Run 2 is the first full pass: the netlist of the trial synthesis, the flow of
commit `ee1dce6`, placement, tree, global and detailed routing at 6 threads.
The design is not signed off, and no whole `signoff run` has been made on a
finished layout yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | WNS +0.085 ps after repair on global-route parasitics | run 2, global route |
| Hold at FF, 8 ps uncertainty | no violation | +10.0 ps (10 ps repair margin) after 399 + 397 hold buffers | run 2, tree and global route |
| Throughput | 8-root occasion (ROOTS_MAX at two lanes) within 159,375 cycles | 147,904 cycles | bench `workload` (sign-off figure `bench_occasion_cycles`) |
| Bit-exact reports | every record equal to the model's | 12 of 12 bench runs pass | `make ci` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `make ci` |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion with its reason | `make ci` |
| Cells | about 50,000 placed, at most 100,000 | 50,681 synthesized at RTL freeze; 69,269 standard cells after global route in run 2; sign-off `size` passes on run 2's netlist (47,612 logic cells) | synthesis of `8cd26d2`, run 2 |
| Starting utilization | 46% | 45.97% | same |
| Outline | about 1.4:1, long side east-west | 209.088 x 151.2 um core (1.38:1) | same |
| Pins | ingest west, reports and ring east, clock mid-south | all 273 signal pins on their sides | floorplan check |
| Scan | full scan, 17 chains, clock gating | 9,184 scan flops in 17 chains, 110 clock gates on `scan_en`; `make scan-sim` passes on the placed and tree netlists | floorplan check, scan simulation |
| Clock insertion | at most 350 ps at SS and FF, every flop and macro pin | SS 366.1 to 453.7 ps (not met), FF 223.5 to 293.3 ps, late arrivals with 5% derate | run 2, global route parasitics, `make clock-report` |
| Clock skew | at most 80 ps at SS and FF | SS 87.6 ps (not met), FF 69.9 ps; 71.6 and 57.2 ps on placement parasitics after the tree | same |
| SLVT share | at most 25% of cells | 0.91% (632 of 69,269 standard cells) | run 2, global route, `make cell-report` |
| Utilization | 46% at the start | 45.81% of the core at the floorplan (cells, taps, macros), 52.07% after global route | same |
| Global route overflow | none | none (13.0% usage) | run 2, global route |
| Routing | no violation | 0 violations after detailed routing | run 2 |
| Static IR drop, DRC, LVS | at most 3% per rail; clean | not yet measured | open |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review tables
(plan, second review, two-lane change, clock structure), the bit-exact
reference model, the RTL of every unit at `LANES = 2`, the self-checking
testbench with mutants and full coverage, the constraints of both modes, the
flow from RTL to GDS (`make final`) with our own Tcl for the floorplan, pins,
grid, scan, clock gating and clock tree, the hand-off views (`make views`),
and our own checks (`make clock-reports`, `make cell-report`, `make scan-sim`,
`make xsim`), each seen to fail once on a bad input.

RTL freeze: the RTL is frozen at commit `8cd26d2`, which synthesizes to
50,681 cells (13,719 um2); at 46% starting utilization this gives the
209.088 x 151.2 um core (die 213.408 x 155.52 um) of `flow/scripts/outline.tcl`.
Later RTL changes need a reason from a report, a review or a failing test.
Run 2 used the netlist of the trial synthesis (RTL `6a42c23`, 50,897 cells),
which differs from the frozen RTL only in assertions; `make signoff` from a
clean checkout synthesizes the frozen RTL.

Open (each with its figure in `signoff/pending`): the clock insertion delay
and skew at SS (454 ps and 88 ps on global-route parasitics, against 350 ps
and 80 ps; a faster tree was tried in run 3 and withdrawn, run record *Clock
insertion delay*); the whole `signoff run` in both modes on
run 2's final layout, with IR drop, DRC and LVS; the final figures of our own
checks on that layout.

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
`58deb1a` it took 24 minutes at 8 threads, beside a flow run at 6.

`make signoff` runs outside CI: it builds from a clean checkout to GDS
(`make final`), runs the whole `signoff run`, writes the hand-off views
(`make views`: GDS, LEF abstract, netlists, Liberty and SPEF per corner, SDC
per mode) and runs our own checks: clock insertion and skew over every flop
and macro clock pin at SS and FF (`make clock-reports`), the SLVT share and
utilization (`make cell-report`), the scan shift simulation through every
chain of the final netlist (`make scan-sim`) and the four-state simulation
(`make xsim`). It takes hours; the route stage alone took 2.3 hours at 6
threads in run 2. A kept `build/` folder redoes only the stages whose inputs
changed in content (`flow/scripts/stage_stamps.py`).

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
