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

Figures are from the runs named in the last column, on commit `de43411` or
the commit given there. The design is not signed off: it has been placed, not
yet routed, and no whole `signoff run` has been made.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | placed WNS -17.8 ps, TNS -663 ps | trial placement |
| Hold at FF, 8 ps uncertainty | no violation | -14.4 ps before hold repair | trial placement |
| Throughput | 8-root occasion (ROOTS_MAX at two lanes) within 159,375 cycles | 147,904 cycles | bench `workload` (sign-off figure `bench_occasion_cycles`) |
| Bit-exact reports | every record equal to the model's | 12 of 12 bench runs pass | `signoff run --only lock,design,bench,mutants` |
| Mutants | 26 of 30, 14 of 20 in control | pass | same |
| Cells | about 50,000 placed, at most 100,000 | 50,897 synthesized, 49,632 placed without taps | trial placement |
| Starting utilization | 46% | 45.97% | trial placement, floorplan check |
| Outline | about 1.4:1, long side east-west | 209.1 x 151.2 um core (1.38:1) | trial placement |
| Pins | ingest west, reports and ring east, clock mid-south | all 273 signal pins on their sides | floorplan check |
| Scan | full scan, 17 chains, clock gating | 9,184 scan flops in 17 chains (565 to 566 on clk, 136 on ring_clk), 109 clock gates | floorplan check |
| Clock insertion and skew | at most 350 ps and 80 ps at SS and FF | trial tree: up to 611 ps, 483 ps setup skew (not met) | clock tree trial |
| SLVT share | at most 25% of cells | not yet measured | open |
| Global route overflow | none | not yet routed | open |
| Static IR drop | at most 3% per rail | not yet measured | open |
| DRC, LVS, antennas | clean | not yet routed | open |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table,
the bit-exact reference model with its structural checks, the RTL of every
unit at `LANES = 2` (set from the first synthesis, run record *First synthesis and the lane count*),
the self-checking testbench with mutants, the constraints of both modes, and
the flow through detailed placement on the designed floorplan, with placed
worst slack within 5% of the period.

Open: the clock tree (the trial tree misses both limits because the engine
clock gate is balanced as a sink, run record *Clock tree trial*), hold repair,
routing, GDS, the hand-off views and the whole
`signoff run` (first full pass); coverage; our own scripts for clock insertion
and skew over flops and macro pins, the SLVT share, the scan shift
simulation and the four-state simulation; RTL freeze. The worst placed path
is a 24-bit accumulator add that synthesis mapped as a ripple chain.

## Use

The tools come with the machine: OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus, KLayout, Python 3, and
the sign-off command `signoff`, which the project needs and which alone
decides what is signed off.

The test command, which continuous integration runs through `.ci/run`:

    make ci

It runs the model's checks, `signoff run signoff/prach.toml --only
lock,design,bench,mutants`, the flow through global placement, `signoff run
--early` on the placed database, and the floorplan and scan check. On a clean
clone of `de43411` it took 27 minutes at 8 threads.

Other targets: `make synth`, `make floorplan`, `make place`, `make picture`,
`make check-floorplan`, `make signoff-early`. The flow builds under
`build/flow-run`.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, model notes |
| `model/` | reference model, its checks, table and vector generators |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds our register-file model |
| `tb/` | top-level testbench |
| `tests/cases/` | vectors written by the model |
| `constraints/` | SDC of modes `func` and `shift` |
| `flow/` | ORFS configuration and our Tcl for synthesis, floorplan, pins, grid, scan and tree |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, records and pictures |
