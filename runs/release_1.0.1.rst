Run 12: release 1.0.1, one make signoff from a clean checkout of d86643a
========================================================================

Release 1.0.1 is commit ``d86643a``. Against release 1.0 (``4046ebb``, run
9) it holds the timing views characterized on the layout and their harness
check (run 10), the clock tree path attributes on the clock table's basis,
the design review table brought up to date, and the fix of the views check's
script path (``1e9e167``, after run 11). The RTL, the layout scripts and the
layout settings are release 1.0's.

A clone of ``d86643a`` beside the lock, with an empty build folder, ran one
``make signoff NUM_CORES=8 SIGNOFF_JOBS=5``: every stage from synthesis to
GDS, the ECO and ``make eco-vt``, the whole ``signoff run --record`` in both
modes, the views and their check, and our own checks. It ended ``make
signoff: all steps passed`` with exit 0 after 3 h 5.9 min. Inside it,
``signoff run --record`` compared the lock and ended ``SIGNOFF PASS prach:
28 passed``. ``signoff run signoff/prach.toml -j 8 --release`` then ran from
the same clone:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 126 s
   PASS  drc          3 of 3 items passed, 796 s
   PASS  mutants      2 of 2 items passed, 871 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpt: ``reports/release_1.0.1_release.txt``.

Stage times
-----------

Each stage's end is the time of its last log.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - start, clean clone of ``d86643a``
     - 11:51:46
     -
   * - synthesis and outline report
     - 11:53:29
     - 1.7
   * - floorplan
     - 11:54:39
     - 1.2
   * - placement
     - 12:04:26
     - 9.8
   * - clock tree
     - 12:10:03
     - 5.6
   * - global route
     - 12:17:25
     - 7.4
   * - detailed route and fill
     - 13:17:56
     - 60.5
   * - final report and GDS
     - 13:21:14
     - 3.3
   * - ECO
     - 14:14:32
     - 53.3
   * - ECO report and GDS, ``make eco-vt``, report and GDS again
     - 14:21:47
     - 7.3
   * - ``signoff run --record`` at ``-j 5``
     - 14:42:38
     - 20.9
   * - views (corners side by side), clock reports, views check, spine
       window, cell report, scan and four-state simulations
     - 14:57:40
     - 15.0
   * - ``signoff run --release`` at ``-j 8``
     - 15:12:19
     - 14.7

Layout against run 9
--------------------

The layout repeated run 9's. Every stage log from synthesis to the ECO
variant's final report equals run 9's apart from paths, run times and the
checksum column of the flow's metrics table. Detailed routing went 16,920,
1,803, 1,123, 25, 4, 4, 2, 2 and 0 violations. The ECO removed the same 7
balance pads, and its route started from 16,798 violations and ended at 0.
The renewed ``runs/signoff.csv`` equals the committed one, and so do
sign-off's figures:

.. code-block:: text

   figures: bench_occasion_cycles=1.479e+05 synth_cells=50928 die_area_um2=33189 core_area_um2=31614
   cell_area_um2=9094.3 wire_length_um=3.0125e+05 power_mw=84.09 period_ns=0.941
   setup_slack_ns=0.002539 hold_slack_ns=0.000224 timed_endpoints=39804 exceptions=16
   excepted_endpoints=348 max_delays_ns=0.941

``prach.gds`` has run 9's size, and its records equal run 9's apart from the
library and structure time stamps. The Liberty views, LEF and netlist equal
those that the same scripts wrote on run 9's database, apart from the path
in their first line. The mode SDCs hold the same lines, two of them in
another order. The clock reports equal run 10's and the cell and spine
window reports equal run 9's, apart from paths. The picture of ``make
picture-final`` equals release 1.0's byte for byte.

Views check, before and after
-----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (run 9)
     - Release 1.0.1 (run 12)
   * - Setup of the ``clk`` inputs at SS, model less sign-off
     - +10.3 to +29.0 ps (``m_axis_rpt_tready``: 33.3 against 4.3)
     - -0.0 to +0.6 ps (``m_axis_rpt_tready``: 4.3 against 4.3)
   * - Hold of the ``clk`` inputs at SS
     - up to +19.8 ps (``s_axis_ing_tdata[65]``)
     - -2.2 to +0.0 ps
   * - Hold of the ``clk`` outputs at SS and FF
     - +8.0 and +8.3 ps on every output
     - -0.0 to +0.0 ps
   * - Pass bound
     - the clock port's driver plus 12 ps (40.8 ps at SS)
     - +2 ps optimistic, -3 ps pessimistic (cause in the integration notes)
   * - ``max_clock_tree_path`` of ``clk`` at SS
     - 333.0 ps against a measured 346.3 ps
     - 325.5 ps, with the driver's 20.8 ps 346.3 ps
   * - Result
     - 31 of 31 items
     - 59 of 59 items

Run 12's check is run 10's line for line
(``reports/release_1.0.1_views_check.txt``). The worst items:

.. code-block:: text

   WORST slow setup: +0.6 ps at scan_in[5] against worst (harness 325.7, sign-off 325.1)
   WORST slow hold: +0.0 ps at ring_out_data[1] against ring_clk_mean_out (harness 166.2, sign-off 166.2)
   WORST fast setup: +0.6 ps at scan_out[1] against clk_mean_out (harness 473.4, sign-off 472.8)
   WORST fast hold: +0.0 ps at ring_in_data[13] against worst (harness 17.5, sign-off 17.5)
   views-check: PASS, 59 checks passed, 0 failed

The +0.6 ps is the scan ports' budget: the harness takes 40% of the period
(376.4 ps) and ``func.sdc`` 377 ps. The other checks of the run passed with
run 9's figures: ``spine-window`` 305.8 to 354.3 ps at SS and 149.1 to
350.2 ps at FF, ``clock-reports`` and ``cell-report`` PASS, ``SCAN SIM
PASS: 17 chains`` and ``XSIM PASS``.

Not run or not judged
---------------------

- The kit has no LVS deck. Sign-off's ``lvs`` traces metal to pins and
  compares connectivity with the database. The kit's DRC deck leaves 38,376
  stock markers, which sign-off allows as a stock block's.
- The SRAM macros have typical views only, so the slack on macro paths, the
  power and the IR drop are estimates.
- Hold on the report outputs at FF is +0.2 ps at the worst, and setup at SS
  +2.5 ps.
- The checks added after the release (run 13) did not run in this make
  signoff.
