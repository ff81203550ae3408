Runs 25 to 29: release 2.0.1, the kit's rules over the whole die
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
but ``drc-full``, from 07:00 UTC.

The ECO split the same three leaf nets, gave 41 clock pins the split hold
uncertainty, added 354 hold cells and 54 output buffers (422 cells new or
moved) and routed every net again: 16,203, 1,641, 992, 38, 8, 7, 7, 0
violations. ``make eco-vt`` (32 swaps to SLVT) then left one hold miss at
FF: ``u_ingest.word_data[1][64]_reg/SI`` at -0.02 ps, the same scan link,
whose capture clock had no LVT cell left. On its database, swapping that
register alone to its SLVT twin (same shape) read +0.48 ps there, +19.76 ps
and +48.88 ps of hold at the two pins that it drives, and no setup loss.
The run was stopped during its sign-off run, and ``1901414`` added that
swap to ``make eco-vt`` (step 2b).

Run 29
------

Run 28's clone checked out at ``1901414``, on run 28's build folder (stamps
kept stages 1 to 6 and the ECO's key kept its routed database), empty HOME:
``make signoff NUM_CORES=8 ECO_CORES=14 SIGNOFF_JOBS=6`` with every step
but ``drc-full`` from 07:57 UTC, and ``make drc-full NUM_CORES=4 DRC_JOBS=9``
beside it on the same final GDS from the start of the sign-off run. Its
tiles took over 30 minutes each beside the sign-off run and the checks, and
it was stopped at 08:39 with 13 of 48 tiles done; it was run again alone,
from 14:31 to 15:57 UTC (``make drc-full NUM_CORES=4 DRC_JOBS=14``, same
GDS, a clone of ``1901414`` on the same build folder).
``make eco-vt``: 33 swaps to SLVT in 39 tries, the last
``u_ingest.word_data[1][64]_reg`` by step 2b (-0.02 to +0.48 ps); worst hold
+0.48 ps at FF, worst setup +3.08 ps at SS; mode shift has no slack below
zero.

Sign-off
~~~~~~~~

``reports/run29_signoff.txt`` (``signoff run signoff/prach.toml -j 6
--record``, 08:03 to 08:25 UTC):

.. code-block:: text

   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote the figures to ``runs/signoff.csv``. ``signoff run
--release`` was not run on this database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29
     - Item
   * - Setup at SS, worst
     - +2.8 ps, ``u_report.m_axis_rpt_tdata[21]_reg`` to
       ``m_axis_rpt_tdata[21]`` (register to register: +4.8 ps, into
       ``u_acc1`` ``wdata_in[36]``)
     - ``slack``
   * - Hold at FF, worst
     - +0.48 ps, ``u_ingest.word_data[1][65]_reg`` to
       ``u_ingest.word_data[1][64]_reg/SI`` (a scan link)
     - ``slack``
   * - Hold of the outputs at FF
     - +16.2 ps, ``m_axis_rpt_tdata[38]``
     - ``slack``
   * - Mode shift
     - setup +723 ps at SS, hold +0.48 ps at FF (the same scan link)
     - ``slack``
   * - Clock sink slew at TT
     - 50.74 ps at ``u_ingest.word_data[3][62]_reg/CLK``, limit 60 ps
     - ``clocks``
   * - Port register skew at SS
     - 23.5 ps, limit 47.05 ps
     - ``clocks``
   * - Routing
     - 0 violations, 0 opens of 66,924 signal nets, 309,926 um of wire
     - ``routing``
   * - DRC
     - the own deck ``own/short_edges`` (M2 and M3, S.2 to S.5, whole GDS):
       8 rules ran, no marker; the kit's deck on 71 of 352 windows: 0
       judged violations beside 38,501 stock markers in 16 rules
     - ``drc``
   * - Power, IR drop
     - 83.93 mW at TT; 1.63% (11.4 mV, VSS), VDD 1.58%
     - ``power``, ``ir``
   * - Mutants, coverage
     - 30 of 30 and 19 of 20 in control (mutant 110 survives, argued in
       ``doc/verification.rst``, section Mutants); 100% of lines and branches
     - ``mutants``, ``coverage``
   * - Cells, area
     - 51,211 synthesized; 9,192.34 um2 of standard cells
     - figures

``signoff run signoff/prach.toml --only drc --seed 7 -j 8 --out
build/signoff/seed7`` on the same database (``reports/run29_drc_seed7.txt``;
its windows cover the clock pin) passed 4 of 4 items: the own deck found no
marker, and the kit's deck no judged one (37,919 stock markers in 17
rules). Its markers around the clock pin are all in the grid's via rules
V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2 and V6.M7.AUX.2, which the flow's
example block breaks too; none is M5.W.3.

Our own checks
~~~~~~~~~~~~~~

All in the same ``make signoff``, on the final database and the views
written from it, 08:25 to 08:51 UTC:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 29
   * - ``make views``
     - 12 files
   * - ``make clock-final`` (views' SPEF; ``reports/run29_clock_slow.txt``,
       ``reports/run29_clock_fast.txt``)
     - pass: ``clk`` SS 299.2 to 349.0 ps, skew 49.8 ps; FF 186.0 to
       229.4 ps, skew 43.4 ps; ``ring_clk`` SS 112.1 to 136.8 ps, FF 66.6
       to 79.3 ps
   * - ``make views-check`` (``reports/run29_views_check.txt``)
     - 87 of 87
   * - ``make lef-pins``
     - pass, outline and every signal pin equal to the pin file, the clock
       pin at its new width
   * - ``make spine-window`` (``reports/run29_spine_window_slow.txt``,
       ``reports/run29_spine_window_fast.txt``)
     - pass: SS 328.8 to 363.1 ps (setup of ``m_axis_rpt_tdata[21]`` and of
       ``m_axis_rpt_tready``), FF 158.8 to 366.1 ps (hold of
       ``occ_strobe`` and of ``m_axis_rpt_tdata[38]``)
   * - ``make cell-report`` (``reports/run29_cells.txt``)
     - pass: SLVT 1.13% of standard cells (762 of 67,351), utilization
       45.89% at the floorplan and 51.81% final
   * - ``make spare-report`` (``reports/run29_spares.txt``)
     - pass: 49 groups of 17 cells, worst reach 19.3 um
   * - ``make port-registers`` (``reports/run29_port_registers.txt``)
     - pass: 84 of 84 outputs driven by one flop through buffers and
       inverters only
   * - ``make short-edges`` (``reports/run29_short_edges.txt``)
     - pass: no gap at short edges on M2 and M3; on M1, measured and not
       judged, 12,327 gaps of S.2, 6,528 of S.4 and 2,645 of S.5, none in
       the kit's cells
   * - ``make scan-sim``
     - pass, 17 chains on the final netlist
   * - ``make xsim``
     - pass
   * - ``make drc-full``
     - FAIL (``reports/run29_drc_full.txt``; run on its own after the
       sign-off run, 14:31 to 15:57 UTC, 48 tiles at 14 at a time): four
       rules that the flow's example block does not break, M1.S.6 (167
       markers in the top cell), M1.S.4-5 (1), and V6.M7.AUX.2 and
       V7.M8.AUX.2 in one grid via master each; no M5.W.3 marker. Counted,
       not judged: M4.S.3 48, M4.S.4 18, M4.S.5 1,166, M5.S.5 106; as the
       example: V1.S.4 1,721, 460 unnamed, V2.M3, V4.M5 and V5.M6.AUX.2 in
       via masters

``make picture-final`` on run 29's database: ``img/run29_final.png``.

Weaknesses
~~~~~~~~~~

- The build folder was kept: stages 1 to 6 come from run 26's build of
  ``73ced43`` from an empty folder, and the ECO's route from run 28
  (``689ab1c``). They are taken as this commit's because the stamps and the
  ECO's key compare the content of every input, not because they were built
  again in this run; no build of ``1901414`` from an empty folder was made.
- Hold at FF is +0.48 ps and setup at SS +2.8 ps: any later change to the
  layout may undo either.
- The M1 gaps at short edges (12,327 of S.2, 6,528 of S.4 and 2,645 of
  S.5) are measured and not judged, and stay open. The block draws nothing
  on M1 but the rails and the router's V1 landing pads, and the kit's cells
  alone give none of these gaps, so each involves one of those shapes; they
  were not sorted one by one. On the flow's example block every M1 gap (84,
  19 and 10) is at a V1 landing pad. The router's rules do not keep them,
  and no fix was tried.
- ``make drc-full`` fails: M1.S.6 (M1 corner to corner, 20 nm) at 167
  places and M1.S.4-5 at one, in the top cell. Six of them were looked at
  (``(82.035, 23.160)``, ``(97.191, 24.780)``, ``(83.007, 15.060)``,
  ``(99.783, 15.601)``, ``(101.367, 12.833)``, ``(201.483, 79.520)``): at
  each the top cell has no M1 shape of its own, and a router V1
  (``VIA_VIA12``) with its M1 landing pad stands beside a cell's M1, as at
  the M1 gaps at short edges. The other 162 were not looked at. No fix was
  tried.
- ``make drc-full`` fails on V6.M7.AUX.2 and V7.M8.AUX.2 in the grid's via
  masters ``VIA_via6_7_544_288_3_2_340_80`` and
  ``VIA_via7_8_544_1600_21_7_78_78``: the rules ask a via exactly as wide
  as the metal across it, which no via inside a wider strap can be. The
  flow's example block breaks the same rule on M5 and M6 (V4.M5.AUX.2,
  V5.M6.AUX.2), but its grid has no M7 or M8 strap. The sign-off run counts
  these rules, with M1.S.6, among those that stock blocks break.
- The kit's deck flags M4 and M5 tip-to-tip and parallel-run rules (S.3 to
  S.5; 48, 18, 1,166 and 106 markers on the whole die) that the technology
  LEF does not give the router; sign-off and ``make drc-full`` count them
  and do not judge them.
- ``make drc-full``'s report prints the rule LIG.LISD.S.7 with its
  description run on in the rule column; that rule is only in the kit's
  cells and is not judged.
- ``make drc-full`` was seen to fail on a bad input in this session:
  ``reports/run29_drc_full_probe.txt``, two clips of run 29's GDS around
  the clock pin, one as drawn and one with an M5 rectangle 0.048 x 0.192 um
  added; only the second lists M5.W.3 (at ``(100.032, 0.192)``). Both fail
  on the two grid via masters and on two markers at the clip's edges.
- ``signoff run --release`` was not run on release 2.0.1.
- The ECO's split limit (55 ps at SS), the split hold uncertainty (18 ps)
  and the 20 ps reach of that uncertainty are settings chosen from runs 26
  to 28, not derived.
