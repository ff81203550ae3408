Run 9: release 1.0, one make signoff from a clean checkout of 4046ebb
=====================================================================

Release 1.0 is commit ``4046ebb``. It holds the closure work on top of run
8: the outline fixed in the flow's settings, the hold (min) Liberty views
and ``make views-check``, ``make spine-window``, the directed cases for the
surviving mutants, and the documents. A clone of it with an empty build
folder ran one ``make signoff NUM_CORES=8 SIGNOFF_JOBS=5``. That covered
every stage from synthesis to GDS, the ECO and ``make eco-vt``, the whole
``signoff run --record`` in both modes, the views and their check, and our
own checks. ``make signoff`` ended ``all steps passed`` with exit 0 after
3 h 4 min.

The clone lay outside the project's parent folder, where the command found
no lock to compare (``N/A lock``). ``signoff run signoff/prach.toml
--release`` therefore ran from a second clone of ``4046ebb``, beside the
lock, with ``build`` linked to the release run's build folder. The renewed
``runs/signoff.csv`` was identical to the committed one.

.. code-block:: text

   signoff 1.6d: prach (block, asap7), signoff run signoff/prach.toml -j 8 --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 114 s
   PASS  drc          3 of 3 items passed, 777 s
   PASS  mutants      2 of 2 items passed, 850 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - start, clean clone of ``4046ebb``
     - 22:47:32
     -
   * - synthesis and outline report
     - 22:49:09
     - 1.6
   * - floorplan
     - 22:50:21
     - 1.2
   * - placement
     - 23:00:01
     - 9.7
   * - clock tree
     - 23:05:53
     - 5.9
   * - global route
     - 23:13:14
     - 7.4
   * - detailed route and fill
     - 00:15:46
     - 62.5
   * - final report and GDS
     - 00:19:11
     - 3.4
   * - ECO (pads, repair, full route of 66,620 nets)
     - 01:16:05
     - 56.9
   * - ECO report and GDS, ``make eco-vt``, report and GDS again
     - 01:23:25
     - 7.3
   * - ``signoff run --record`` at ``-j 5``
     - 01:44:31
     - 21.1
   * - views, views check, clock and spine reports, cell report, scan and
       four-state simulations
     - 01:51:27
     - 6.9
   * - ``signoff run --release`` at ``-j 8``
     - 02:11:28 (from 01:57:11)
     - 14.3

Comparison with run 8
---------------------

Run 8 built ``ddd09f5`` and then took ``make eco-vt`` from ``462e0eb``.
Between them and the release commit, the stages that build the layout
changed only where the outline stopped being derived from synthesis; the
rest added views, checks, bench cases and documents. The settings give the same core and die, so the layout was
expected to repeat, and it did. The logs of every stage from synthesis to
the final report equal run 8's apart from paths, times and the new outline
line ("fixed core"). Detailed routing went 16,920, 1,803, 1,123, 25, 4, 4,
2, 2 and 0 violations, as in run 8. The ECO removed the same 7 balance pads
and added the same 182 hold cells, its route went 16,798, 1,710, 1,080, 14
and 0, and ``make eco-vt`` swapped the same 3 cells. The clock reports, the
cell report, the views that run 8 had (the SPEF apart from its date) and the final layout
picture are identical to run 8's byte for byte, apart from the paths in
their headers. So are sign-off's figures:

.. code-block:: text

   figures: bench_occasion_cycles=1.479e+05 synth_cells=50928 die_area_um2=33189 core_area_um2=31614
   cell_area_um2=9094.3 wire_length_um=3.0125e+05 power_mw=84.09 period_ns=0.941
   setup_slack_ns=0.002539 hold_slack_ns=0.000224 timed_endpoints=39804 exceptions=16
   excepted_endpoints=348 max_delays_ns=0.941
   SIGNOFF PASS prach: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The bench, mutant and coverage checks ran the new directed cases: 30 of 30
mutants in the all-modules draw and 19 of 20 in control (92 proved
equivalent, 110 survives as argued in the verification document), and 100%
of lines and branches.

What is new against run 8 are the checks that did not exist then:

.. code-block:: text

   views-check: PASS, 31 checks passed, 0 failed
   WORST slow hold: +19.8 ps at s_axis_ing_tdata[65]; output hold +8.0 ps on every output (min views)
   WORST fast setup: -17.8 ps at ring_out_data[6]
   spine-window slow: PASS, window 305.8 to 354.3 ps
   spine-window fast: PASS, window 149.1 to 350.2 ps
   SCAN SIM PASS: 17 chains
   XSIM PASS: no control output unknown after reset

Excerpts: ``reports/release_1.0_clock_slow.txt``, ``_clock_fast.txt``,
``_spine_window_slow.txt``, ``_spine_window_fast.txt``, ``_cells.txt``,
``_views_check.txt``, ``_signoff.txt``. Picture: ``img/release_1.0_final.png``
(``make picture-final``, without fill, decap and taps).

Not run or not judged
---------------------

- The kit has no LVS deck. Sign-off's ``lvs`` traces metal to pins and
  compares connectivity with the database. The kit's DRC deck leaves 38,376
  stock markers, which sign-off allows as a stock block's.
- The SRAM macros have typical views only, so the slack on macro paths, the
  power and the IR drop are estimates.
- Hold on the report outputs at FF is +0.2 ps at the worst, so the spine may
  come at most 0.2 ps later than 350 ps at FF.
