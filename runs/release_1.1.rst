Run 16: release 1.1, one make signoff from a clean checkout of 728c1a1
======================================================================

The ECO that this record describes is built from release 1.1's own commit,
``728c1a1`` (its patches, ``signoff/prach_eco.toml`` and make targets left the
head with release 2.0, which holds THRESHOLD_MIN in its RTL).

Release 1.1 is commit ``728c1a1``. It is release 1.0.1 with the ring
register THRESHOLD_MIN added as an ECO on release 1.0.1's final database
(``doc/eco_threshold_min.rst``). The RTL, the bench, the constraints and the
layout scripts of release 1.0.1 are unchanged. The ECO's RTL and bench
changes are the patches in ``eco/threshold_min/``, and its scripts are those
of run 15's second try.

A clone of ``728c1a1`` beside the lock, with an empty build folder, ran one
``make signoff NUM_CORES=8 SIGNOFF_JOBS=5``: release 1.0.1's stages from
synthesis to GDS, its ECO and ``make eco-vt``, ``signoff run
signoff/prach.toml --record`` and our own checks on that database, then the
release 1.1 ECO (``make eco-threshold-min``), ``signoff run
signoff/prach_eco.toml --record`` and our own checks on the ECO's database.
Every step of ``make signoff`` up to and including the ECO's record run
passed, with ``SIGNOFF PASS`` for both configurations, and ``make signoff``
ended ``make signoff: all steps passed`` at about 08:52 UTC, after its own
run of our checks on the ECO's database. Those checks had already passed
from the same clone beside the record run (see The ECO).

Release 1.0.1 in this run
-------------------------

The base repeated run 12. Every stage log from synthesis to ``make eco-vt``
equals run 12's apart from paths, run times and the checksum column of the
flow's metrics table. Detailed routing went 16,920, 1,803, 1,123, 25, 4, 4,
2, 2 and 0 violations, and the ECO of release 1.0.1 started from 16,798
violations and ended at 0. ``signoff run signoff/prach.toml -j 5 --record``
compared the lock, wrote the same 14 figures to ``runs/signoff.csv`` as run
12, and ended:

.. code-block:: text

   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: bench_occasion_cycles=1.479e+05 synth_cells=50928 die_area_um2=33189 core_area_um2=31614
   cell_area_um2=9094.3 wire_length_um=3.0125e+05 power_mw=84.09 period_ns=0.941
   setup_slack_ns=0.002539 hold_slack_ns=0.000224 timed_endpoints=39804 exceptions=16
   excepted_endpoints=348 max_delays_ns=0.941

Our own checks on release 1.0.1's database then passed with run 12's and
run 13's figures: ``make views``, ``make views-check`` (87 of 87 items),
``make clock-final`` (``clk`` 301.3 to 346.3 ps at SS with 45.0 ps of
skew, 186.9 to 224.0 ps at FF with 37.1 ps), ``make spine-window`` (305.8 to
354.3 ps at SS, 149.1 to 350.2 ps at FF), ``make cell-report`` (SLVT 0.83%
of standard cells), ``SCAN SIM PASS: 17 chains`` and ``XSIM PASS``.

As soon as the record run ended, ``signoff run signoff/prach.toml -j 6
--release --out build/signoff-release-prach`` ran from the same clone, beside
these checks and the start of the release 1.1 stages, and ended ``SIGNOFF PASS prach: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` with ``record`` 16 of
16 (excerpt: ``reports/release_1.1_release_prach.txt``).

The ECO
-------

``make eco-threshold-min`` then ran on the database that ``make eco-vt``
had left, release 1.0.1's final layout. Its logs equal run 15's second try
apart from paths and run times. ``eco_cones.py`` found 32 added and 15
changed registers and 365 cone gates. ``eco_threshold_min.tcl`` created 397
cells, 32 of them registers, and 32 buffers for sources with three or more
new loads. It swept 92 gates, legalized the new cells at most 6.8 um from
their start, stitched 24 ``clk`` flops into chain 11 and 8 ``ring_clk``
flops into chain 16, and placed 78 hold buffers. It took out 612 fill cells
and moved no cell: 507 cells added and 704 removed (92 swept and 612 fill).
879 nets gained or lost a pin, and the full route from kept guides went
16,842, 1,761, 1,219, 26, 5, 5 and 0 violations. Every port is reached by
its net's wire. ``make eco-tmin-vt`` swapped no cell. The picture of the
final layout, ``img/release_1.1_final.png``, equals run 15's byte for byte.

``signoff run signoff/prach_eco.toml -j 5 --record`` compared the lock,
wrote the ECO's 14 figures to ``runs/signoff.csv`` for the first time, and
ended (excerpt: ``reports/release_1.1_signoff_eco.txt``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 151 s
   PASS  slack        36 of 36 items passed, 228 s
   PASS  equiv        6 of 6 items passed, 705 s
   PASS  gatesim      24 of 24 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 1460 s
   PASS  mutants      2 of 2 items passed, 1534 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS prach_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   figures: bench_occasion_cycles=1.479e+05 synth_cells=51091 die_area_um2=33189 core_area_um2=31614
   cell_area_um2=9145.7 wire_length_um=3.0634e+05 power_mw=84.11 period_ns=0.941
   setup_slack_ns=1.9e-05 hold_slack_ns=0.00231 timed_endpoints=39932 exceptions=16
   excepted_endpoints=380 max_delays_ns=0.941

Its goals read ``cells_moved`` 0 (at most 0), ``cells_added`` 507 (at most
693) and ``nets_rerouted`` 24,235 (at most 66,895). The worst paths repeat
run 15's second try:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (this run's base)
     - Release 1.1
   * - setup at SS
     - +2.5 ps
     - +0.02 ps, ``m_axis_rpt_tready`` to ``u_report.count[4]_reg/D``
   * - hold at FF, both modes
     - +0.2 ps
     - +2.3 ps, ``u_detector.peak_root[0]_reg`` to ``u_doppler.list_root[0]_reg/D``
   * - hold of the report outputs at FF
     - +0.2 ps
     - +2.5 ps, ``m_axis_rpt_tdata[5]``
   * - standard-cell area, wire
     - 9,094 um2, 301,254 um
     - 9,146 um2, 306,344 um
   * - power, IR drop
     - 84.09 mW, 1.63%
     - 84.11 mW, 1.63%

Our own checks on the ECO's database ran from the same clone beside the
record run, as soon as sign-off's timing tables were written, with the
release 1.1 variables of ``make signoff`` but into folders of their own
(``build/views_1_1_early``, ``build/reports_1_1_early``,
``build/sim_1_1_early``), so that their results were in before the landing.
``make signoff`` runs the same targets after its record run, into
``build/views_1_1`` and ``build/reports_1_1``. All passed, with run 15's
figures (copies in ``reports/release_1.1_*.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make views``
     - PASS
   * - ``make clock-final``
     - PASS; ``clk`` late arrivals 301.0 to 349.5 ps at SS, skew 48.5 ps;
       186.7 to 226.3 ps at FF, skew 39.5 ps; ``ring_clk`` 136.5 to 158.8 ps
       and 83.4 to 93.7 ps
   * - ``make views-check``
     - PASS, 87 of 87; worst +0.6 ps (scan port budgets), hold +0.0 ps
   * - ``make spine-window``
     - PASS, 308.0 to 350.0 ps at SS (ends: setup of ``m_axis_rpt_tdata[30]`` and of
       ``m_axis_rpt_tready``, +0.02 ps at 350 ps) and 149.8 to 352.5 ps at FF
   * - ``make cell-report``
     - PASS, SLVT 0.82% of standard cells (0.72% of their area)
   * - ``make scan-sim``
     - PASS, 17 chains on the ECO's netlist
   * - ``make xsim``
     - PASS, no control output unknown after reset (the bench of release
       1.0.1, not patched)

``signoff run signoff/prach_eco.toml -j 4 --release --out
build/signoff-release-prach_eco`` ran from the same clone beside the record
run, to land within the session. It started 40 s after the record run, at
fewer jobs, and its ``record`` check, the last, compared the figures about
seven minutes after the record run had written them. It ended (excerpt:
``reports/release_1.1_release_eco.txt``):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 150 s
   PASS  slack        36 of 36 items passed, 754 s
   PASS  drc          3 of 3 items passed, 1775 s
   PASS  mutants      2 of 2 items passed, 1885 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run or not judged
---------------------

- The kit has no LVS deck. Sign-off's ``lvs`` traces metal to pins and
  compares connectivity with the database. The SRAM macros have typical
  views only, so the slack on macro paths, the power and the IR drop are
  estimates.
- The ECO's route of the touched nets alone with every other wire held is
  not clean on this database (run 14), so the ECO routes every net again
  from kept guides.
- Release 1.0.1's input ``m_axis_rpt_tready`` holds +0.02 ps of setup at SS
  after that route, and the spine window at SS ends at 350.0 ps.
- The four-state reset simulation runs release 1.0.1's bench on the patched
  RTL. The bench checks added after the release commit (``3fca25f``) are not
  part of this run.

Stage times
-----------

Each stage's end is the time of its last log.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - start, clean clone of ``728c1a1``
     - 02:56:18
     - 
   * - synthesis and outline report
     - 02:57:57
     - 1.6
   * - floorplan
     - 02:59:04
     - 1.1
   * - placement
     - 03:08:36
     - 9.5
   * - clock tree
     - 03:14:21
     - 5.8
   * - global route
     - 03:22:33
     - 8.2
   * - detailed route and fill
     - 04:30:59
     - 68.4
   * - final report and GDS
     - 04:35:07
     - 4.1
   * - ECO of release 1.0.1
     - 05:33:24
     - 58.3
   * - its report and GDS, ``make eco-vt``, report and GDS again
     - 05:41:26
     - 8.0
   * - ``signoff run signoff/prach.toml --record`` at ``-j 5``
     - 06:03:49
     - 22.4
   * - views and our own checks on release 1.0.1's database, beside ``signoff run signoff/prach.toml --release`` at ``-j 6`` (ended 06:28:26)
     - 06:27:49
     - 24.0
   * - release 1.1: synthesis of the patched RTL and the cones
     - 06:29:39
     - 1.8
   * - release 1.1: ECO placement and full route (route 69.0 min, peak 25.8 GB)
     - 07:53:47
     - 84.1
   * - release 1.1: ``make eco-finish``, ``make eco-tmin-vt``, report and GDS
     - 08:02:29
     - 8.7
   * - release 1.1: ``signoff run signoff/prach_eco.toml --record`` at ``-j 5``
     - 08:28:04
     - 25.6
   * - release 1.1: ``signoff run signoff/prach_eco.toml --release`` at ``-j 4``, started 08:03:20
     - 08:34:54
     - 31.6 from its start

Our own checks on the ECO's database, from the same clone beside the record
run, ran from 08:06:14 to 08:32:32.
