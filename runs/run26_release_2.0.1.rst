Runs 25 to 28: release 2.0.1, the kit's rules over the whole die
=================================================================

Release 2.0's layout (``922e532``, run 23) breaks the kit's rule M5.W.3 at
the clock pin, which was 0.048 um wide on M5 (twice the minimum width, an
even multiple), and the flow's KLayout deck, which the sign-off run reads
on 71 of the die's 352 windows, misses the gaps at short edges on M1 to M3
(design rule manual, section M1 - M3 Design Rules, S.2 to S.5). Release
2.0.1 narrows the clock pin to 0.024 um on its track, keeps routed M3 25 nm
from the M3 pieces of the grid's via stacks, and adds checks of these rules
over the whole die (``doc/clock_and_cell_reports.rst``, section Layout
rules over the whole die). Everything ran on a new machine, from empty
build folders.

Run 25
------

A clean clone of ``30ddd25`` (the clock pin alone), ``make signoff
NUM_CORES=8 ECO_CORES=14 SIGNOFF_JOBS=6`` from 03:31 UTC. Stopped during
placement at 03:40, once the flow's example block ``gcd`` had shown the M3
gaps (below), so that the next run carried both changes.

On ``gcd`` built with the flow's settings, ``flow/scripts/short_edge_gaps.py``
found 8 gaps of 21 nm (rule M3.S.2, 25 nm) between routed M3 and the
90 x 34 nm M3 pieces of the grid's M2-to-M5 stacks, and the flow's deck
reported none of them. The same build with ``flow/scripts/pdn_keepout.tcl``
as ``POST_PDN_TCL`` routed with no violation and had no gap on M2 or M3.

Run 26
------

A clean clone of ``73ced43`` (clock pin and M3 keep-outs) beside the lock,
empty build folder, empty HOME: ``make signoff NUM_CORES=8 ECO_CORES=14
SIGNOFF_JOBS=6`` from 03:40 UTC.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
   * - synthesis (51,211 cells, 46.11% starting utilization), floorplan
       (15,658 M3 keep-outs), placement, clock tree
     - 04:04
   * - global route: 0 overflow (M3 21.11% of its capacity), setup -24.5 ps
       at SS on estimates
     - 04:17
   * - detailed route: 15,940, 1,744, 862, 28, 1, 1, 0 violations
     - 05:10
   * - final report and GDS
     - 05:14
   * - ECO (no clock net over 65 ps at SS, 4 pads removed, 118 hold cells,
       55 output buffers; full route 0 violations)
     - about 05:50
   * - ``make eco-vt``: 41 cells to SLVT; hold +2.82 ps at FF and setup
       +3.26 ps at SS, but 11 clock pins over 59.5 ps at TT, up to 65.28 ps
     - 05:58

On the base's GDS ``make short-edges`` found no gap on M2 or M3 (M1: 12,175
of S.2, 6,533 of S.4 and 2,672 of S.5, all at the router's V1 pads), and
the sign-off run's own deck found none on M2 and M3 in 27 s. One tile of
34 x 34 um of the base took the flow's deck 8 min 13 s.

The slow clock pins sit on two leaf nets of the ingest unit,
``clknet_4_1__leaf__46070_`` and ``clknet_4_13__leaf__46067_``, with 7 and
8 sinks. On the base's extracted layout their worst sink slews were 62.3
and 62.0 ps at SS, under the ECO's split limit of 65 ps, which assumed
53 ps at TT; these leaves are wire-dominated, so their slew at TT is about
that at SS, and the ECO's route left them at up to 65.3 ps at TT. The run
was stopped there and ``f0041d1`` lowered the split limit to 55 ps.

Run 27
------

The same clone checked out at ``f0041d1``, on run 26's build folder
(stamps kept stages 1 to 6; the ECO's key changed): ``make signoff
NUM_CORES=8 ECO_CORES=14 SIGNOFF_JOBS=6`` without ``drc-full``, from
06:01 UTC. The ECO split three leaf nets (62.3, 57.9 and 62.0 ps at SS),
added 156 hold cells and routed with 0 violations; ``make eco-vt`` made 60
swaps to SLVT and left every clock pin under 59.5 ps at TT, but hold at FF
at -2.04 ps (``u_ingest.word_data[1][65]_reg`` to
``u_ingest.word_data[1][64]_reg/SI``, a scan link launched from a split
half, flop to flop with no cell between) and -0.57 ps.

``signoff run --record``: ``SIGNOFF FAIL prach (not signed off): 27
passed; failed: slack`` (hold at FF, 2 of 19,824 endpoints, -2.04 ps).
``drc`` passed 4 of 4 (the own deck ``own/short_edges``: 8 rules ran,
no marker; 0 judged violations and 38,597 stock markers in 71 windows),
``clocks`` passed 16 of 16. The run was stopped after the sign-off run.

The ECO's hold repair had passed that link: until the route, both halves
of a split net keep the whole net's parasitics from the base's SPEF (the
clone's half has none), so the split half's clock arrived later in the
ECO's session than once routed. ``689ab1c`` gives the registers on split
nets, and those within 20 ps of hold that they launch into, 18 ps of hold
uncertainty in the ECO's hold repair (func.sdc's 8 ps and 10 more); on run
27's database that setting reads the link at -12.04 ps and, once taken off,
at -2.04 ps again.

Run 28
------

A clean clone of ``689ab1c`` beside the lock on a copy of run 26's build
folder (stamps kept stages 1 to 6, the ECO's key changed), empty HOME:
``make signoff NUM_CORES=8 ECO_CORES=14 SIGNOFF_JOBS=6`` with every step
but ``drc-full``, from 07:00 UTC; ``make drc-full DRC_JOBS=9`` ran beside
it on the same final GDS once the sign-off run had begun.

The ECO split the same three leaf nets, gave 41 clock pins the split hold
uncertainty, added 354 hold cells and 54 output buffers (422 cells new or
moved) and routed every net again: 16,203, 1,641, 992, 38, 8, 7, 7, 0
violations.

RESULTS_28
