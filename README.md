# Bradano-PRACH

Bradano-PRACH is the random-access preamble detector of one beam-hopping group
in a regenerative satellite payload. It takes the six repeated 139-point
Zadoff-Chu blocks of an occasion on four antenna ports, correlates each port
and block against up to eight configured roots with a 256-point inverse
transform, sums the lag powers, and reports up to eight peaks per root with a
residual Doppler estimate. It is one flat ASAP7 block, `prach`, at 1.0625 GHz
(941 ps), with ten SRAM macros and about 50,000 placed cells, built with
OpenROAD-flow-scripts and our own Tcl.

![Run 8 final layout](runs/img/run8_final.png)

The picture is run 8's final layout (cells colored by unit): ingest RAMs in
two staggered pairs in the west, the four transform banks and two
accumulator RAMs east of them, reports and the ring in the north-east.

## Targets and results

Figures are from the runs named in the last column (table in `runs/runs.rst`).
Run 8 (`runs/run8_clean.rst`) is a clean checkout of `ddd09f5` built at 8
threads from an empty build folder (`make cts`, then `make signoff`) to GDS,
through the ECO, the whole `signoff run`, the views and our own checks; it reproduced
run 7's stages exactly. One output then missed hold at FF by 0.06 ps, and
`make eco-vt` of `462e0eb` (three SLVT cells swapped for LVT on the routed
database, no wire changed) mended it. The whole `signoff run` in both modes
on that layout, with the `signoff/pending` of `89e9955` (empty), ended
`SIGNOFF PASS prach`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | setup +2.5 ps at SS | run 8 with `eco-vt`, sign-off `slack` |
| Hold, 8 ps uncertainty | no violation | +0.2 ps at the worst (an output at FF), both modes, every corner | run 8 with `eco-vt`, sign-off `slack` |
| Throughput | 8-root occasion (ROOTS_MAX at two lanes) within 159,375 cycles | 147,904 cycles | bench `workload` (sign-off figure `bench_occasion_cycles`) |
| Bit-exact reports | every record equal to the model's | 16 of 16 bench items pass on RTL, 24 of 24 gate-level items | run 8, sign-off `bench`, `gatesim` |
| RTL to netlist | every register's next state equal | rtl and equiv pass | run 8, sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (one proved equivalent, one argued in `doc/verification.rst`) | `signoff run --only bench,mutants,coverage` on `1af7908` |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion with its reason | sign-off `coverage` |
| Cells | about 50,000 placed, at most 100,000 | 50,928 synthesized; 66,328 standard cells placed (47,634 logic cells in sign-off's count) | run 8 |
| Starting utilization | 46% | 45.83% at the floorplan, 51.50% final | run 8, `make cell-report` |
| Outline | about 1.4:1, long side east-west | 209.088 x 151.2 um core (1.38:1) | run 8 |
| Pins | ingest west, reports and ring east, clock mid-south | all 273 signal pins on their sides | floorplan check |
| Scan | full scan, 17 chains, clock gating | 9,166 scan flops in 17 chains, 111 clock gates on `scan_en`; `make scan-sim` passes on the final netlist | run 8, `make scan-sim` |
| Four-state start | no control output unknown after reset | passes | run 8, `make xsim` |
| Clock insertion | at most 350 ps at SS and FF, every flop and macro pin | SS 301.3 to 346.3 ps, FF 186.9 to 224.0 ps, late arrivals with 5% derate | run 8 with `eco-vt`, extracted, `make clock-reports` |
| Clock skew | at most 80 ps at SS and FF | SS 45.0 ps, FF 37.1 ps | same |
| Clock sink slew | sign-off's limits | `clocks` passes (16 of 16) | run 8 with `eco-vt`, sign-off |
| SLVT share | at most 25% of cells | 0.83% of standard cells | run 8 with `eco-vt`, `make cell-report` |
| Routing | no overflow, no violation | 0 overflow (13.0% usage), 0 violations after the ECO's route, 301,254 um of wire | run 8 |
| Static IR drop | at most 3% per rail | 1.63% (11.4 mV, VSS; VDD 11.1 mV) | run 8 with `eco-vt`, sign-off `ir` |
| DRC, LVS | clean | 0 DRC violations beside the kit's 38,376 stock markers (71 of 352 windows); LVS passes (metal traced to pins, the kit has no deck) | run 8 with `eco-vt`, sign-off |
| Power | | 84.1 mW | run 8, sign-off `power` |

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
seen to fail once on a bad input. The design
is signed off: the whole `signoff run` on run 8's final layout after `make
eco-vt` ended `SIGNOFF PASS prach`, with nothing pending, and our own
checks passed on it (`runs/run8_clean.rst`).

RTL freeze: the RTL is frozen at commit `8cd26d2`, which synthesizes to
50,671 cells (6,840 um2, 7,510 um2 as a scan netlist) with that commit's
flow. At 46% starting utilization with the 7,022 um2 of macros this gives
the 209.088 x 151.2 um core (die 213.408 x 155.52 um), which is now fixed in
`flow/config.mk` and in the locked limits (specification, section
Floorplan). The floorplan check fails when a synthesis leaves 46% in that
core by more than half a point (run 8's gives 46.04%). Later RTL changes
need a reason from a report, a review or a failing test.

The spine clock is taken at 350 ps at every corner (design review S1,
closed). On run 8 every port meets setup and hold for a spine from 305.8 to
354.3 ps at SS and from 149.1 to 350.2 ps at FF (`make spine-window`). The
floor of 379 ps under the clock balance target is derived in the
specification (section Clocks, resets and scan) and kept.

Open:

- `make signoff` has not run uninterrupted from a clean checkout of the
  head. Run 8 ran it for `ddd09f5` (everything up to the ECO is unchanged
  since); `make eco-vt` and the steps after it then ran on the same build
  folder with the scripts of `462e0eb` and the pending list of `89e9955`.
- Hold on the report outputs at FF is thin: +0.2 ps at the worst, with
  seven outputs within 2 ps after `make eco-vt`, so the spine can come at
  most 0.2 ps later than 350 ps at FF.
- Setup at SS is +2.5 ps.
- The Liberty views hold one clock-to-output arc per output, from the
  latest path. The hold views (`prach_<corner>_min.lib`) lower each output's
  arcs to its earliest arrival at the 5 fF load of the budget, so at other
  loads they are an approximation.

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
`ddd09f5` with an empty HOME it took 14.6 minutes at 6 threads, beside a
detailed route at 8.

`make signoff` runs outside CI: it builds from a clean checkout to GDS
(`make final`), applies the ECO on the routed database (`make eco`, below),
runs the whole `signoff run` and records its figures in `runs/signoff.csv`, writes the hand-off views
(`make views`: GDS, LEF abstract, netlists, Liberty for setup and for hold
and SPEF per corner, SDC per mode) and runs our own checks: the views
against the interface table and sign-off's port slacks (`make
views-check`), clock insertion and skew over every flop and macro clock pin
at SS and FF (`make clock-reports`), the spine latency window of the ports
at SS and FF (`make spine-window`), the SLVT share and
utilization (`make cell-report`), the scan shift simulation through every
chain of the final netlist (`make scan-sim`) and the four-state simulation
(`make xsim`). In run 4 the flow to GDS took 98.6 minutes at 8 threads
(59 of them detailed routing) and the sign-off run 25 minutes. In run 8, from a
clean checkout at 8 threads, synthesis to global route took 34 minutes,
detailed route 64, the ECO about 65 (51.5 of them its detailed route),
`make eco-vt` with its final report 6, and the sign-off run 21 at `-j 5`. A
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
