Run 15: the THRESHOLD_MIN ECO with the floor test on registers of its own
=========================================================================

The ECO's patches, ``signoff/prach_eco.toml``, make targets and scripts that
this record runs left the head with release 2.0, which holds THRESHOLD_MIN
in its RTL. They are in release 1.1's commit, ``728c1a1``, and the commits
before it.

Run 15 ran the release 1.1 ECO (``doc/eco_threshold_min.rst``) on a copy of
run 12's ``eco`` variant, release 1.0.1's final database after ``make
eco-vt``, in a build folder of its own, stage by stage at 8 threads: ``make
eco-synth``, ``eco-cones``, ``eco-apply``, ``eco-finish``, ``eco-tmin-vt``,
then ``signoff run signoff/prach_eco.toml -D results=... -D start=... -j 7``
and our own checks with the release 1.1 variables of ``make signoff``. The
base was not built again. Nothing here is signed off: only the release run
from a clean checkout signs release 1.1 off.

What changed since run 14
-------------------------

Run 14's compares missed setup by 77.8 ps because the patch wrote both
tests into ``above[i]``: synthesis then built the compare against T anew,
the cone cutter found none of its nets in release 1.0.1's netlist, and the
ECO copied all of it, 60 to 92 gates a compare, sized on placement
estimates with the old cells dont_touch. The path is release 1.0.1's
critical one, which its own layout closes at +2.5 ps.

The patch now gives the floor test registers of its own, ``above_min[i]``,
taken at the same step as ``above[i]``, and the count of candidates reads
both (``eco/threshold_min/rtl.patch``). ``above[i]`` keeps release 1.0.1's
logic and its gates. The changed registers are now ``peak_count[0..3]``
in place of ``above[0..7]`` (``eco/threshold_min/changed_registers.txt``).
The bench is unchanged, and on the new patch ``signoff run
signoff/prach_eco.toml --only lock,design,bench,mutants,coverage`` passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 18 s
   PASS  coverage     4 of 4 items passed, 24 s
   PASS  mutants      2 of 2 items passed, 173 s

with lines 1,279 of 1,279 and branches 593 of 593 covered, and mutants 30
of 30 and 19 of 20 in control logic (the survivor is release 1.0.1's known
one in ``prach_doppler``).

The hold buffers in front of the new flops now aim at 35 ps on placement
estimates, since run 14's routed scan link held 29 ps or more worse than
its estimate. A fault showed at once: the script looked the buffer up by the
name given to ``insert_buffer``, which adds a suffix, and stopped with
``invalid command name "NULL"``. It now takes the buffer as the new driver
of the flop's pin.

First try
---------

``eco_cones.py``: 32 added and 15 changed registers, 365 cone gates (724 on
run 14). ``eco_threshold_min.tcl``: 32 buffers for sources with three or
more new loads, 72 hold buffers, 92 gates swept (473 on run 14), 607 fill
cells taken out, 0 cells moved; 24 ``clk`` flops stitched into chain 11 and
8 ``ring_clk`` flops into chain 16; 873 nets gained or lost a pin. On
placement estimates the floor compares held +204 to +347 ps of setup and
every new data and scan pin at least 31 ps of hold. The full route from kept
guides went 16,895, 1,877, 1,316, 25, 0 violations in 54 minutes at 8
threads (peak 25.5 GB); ``make eco-finish`` placed 436 fill cells and ``make
eco-tmin-vt`` found no cell to swap. Sign-off (``-j 7``, about 17 minutes):

.. code-block:: text

   FAIL  slack        32 of 36 items passed, 149 s
           fail hold/func/FF: -0.013594 ns (at least 0), u_ring.u_config.captured_threshold_min[2]_reg/QN to u_sequencer.occasion_number[4]_reg/SI; 1 of 19773 endpoints miss, by 0.01359 ns in all
   PASS  electrical   13 of 13 items passed, 145 s
   PASS  frozen       7 of 7 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 325 s
   PASS  gatesim      24 of 24 items passed, 840 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL prach_eco (not signed off): 28 passed; failed: slack, record; not applicable: antenna, rebuilt, levels, faults

``record`` fails because this run did not record; the release run does.
The one miss is the scan link out of the stitched ``clk`` segment into
``occasion_number[4]``, a flop of release 1.0.1, whose scan pin the hold
buffers did not cover: -13.6 ps at FF and -1.0 ps at TT, in both modes.

Our own checks on this database, with the release 1.1 variables of ``make
signoff``: ``make views`` PASS (12 files), ``make clock-final`` PASS at slow
and fast, ``make spine-window`` PASS (window 149.0 to 351.0 ps), ``make
scan-sim`` PASS on the ECO's netlist, ``make xsim`` PASS. ``make
cell-report`` stopped because this build folder had no floorplan database
of the base (a release run has it); ``make views-check`` was not run on
this try.

Second try
----------

The script of ``b71eef9`` also buffers the scan pin of the flop of release
1.0.1 that follows each stitched segment (``occasion_number[4]`` in chain
11, ``threshold[4]`` in chain 16), which read 38.7 and 45.0 ps of hold on
placement estimates after it. 78 hold buffers in all, 612 fill cells taken
out, 507 cells added, 92 removed, 0 moved, 879 nets with a changed pin. The
full route went 16,842, 1,761, 1,219, 26, 5, 5, 0 violations in 65 minutes
at 8 threads (peak 26.1 GB), ``make eco-finish`` placed 442 fill cells and
``make eco-tmin-vt`` found no endpoint below 2 ps of hold. Sign-off (``-j
7``, 17 minutes):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 124 s
   PASS  electrical   13 of 13 items passed, 121 s
   PASS  frozen       7 of 7 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 479 s
   PASS  gatesim      24 of 24 items passed, 815 s
   PASS  routing      6 of 6 items passed, 821 s
   PASS  drc          3 of 3 items passed, 904 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL prach_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check that judges the layout passes. ``record`` fails only because a
development run does not record. The bench of this sign-off was the one of
``cdd4edd`` (0x04 in the reset traffic, commits onto the occasion boundary).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (run 12)
     - Run 14, second try
     - Run 15, first try
     - Run 15, second try
   * - setup at SS
     - +2.5 ps
     - -77.8 ps (8 endpoints)
     - +0.8 ps
     - +0.02 ps, ``m_axis_rpt_tready`` to ``u_report.count[4]``
   * - hold at FF
     - +0.2 ps
     - -19.1 ps (1 endpoint)
     - -13.6 ps (1 endpoint)
     - +2.3 ps, ``peak_root[0]`` to ``list_root[0]``
   * - report outputs, hold at FF
     - +0.2 ps
     - +1.6 ps
     - +1.1 ps
     - +2.5 ps
   * - slew at SS
     - met
     - 92 pins over
     - met
     - met, worst 317 ps
   * - cells added, removed, moved
     -
     - 748, 473, 0
     - 501, 92, 0
     - 507, 92, 0
   * - nets rerouted (sign-off's count)
     -
     - 24,464
     - 24,447
     - 24,235
   * - power, IR drop
     - 84.09 mW, 1.63%
     - 84.11 mW, 1.63%
     - 84.10 mW, 1.63%
     - 84.11 mW, 1.63%

The new logic holds plenty. What is thin is release 1.0.1's own worst path:
the input ``m_axis_rpt_tready`` into the report counter fell from +2.5 to
+0.02 ps of setup at SS, because the full route lays every wire again and
that path had little to give. The flow repeats exactly at 8 threads from
the same database, so the release run should give the same figure, but a
layout change anywhere on that path would take it below zero. The spine
window at SS now ends at 350.0 ps instead of 354.3 ps (run 9), for the same
reason.

Our own checks on this database, with the release 1.1 variables of ``make
signoff`` (the base floorplan database copied into the build folder for the
cell report):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make views``
     - PASS, 12 files in ``build/views_1_1``
   * - ``make clock-final``
     - PASS; ``clk`` late arrivals 301.0 to 349.5 ps at SS, skew 48.5 ps;
       186.7 to 226.3 ps at FF, skew 39.5 ps
   * - ``make views-check``
     - PASS, 87 of 87, after a fix: it read only a single included file and
       stopped with a TypeError on ``prach_eco.toml``, whose include is a list
   * - ``make spine-window``
     - PASS, 308.0 to 350.0 ps at SS and 149.8 to 352.5 ps at FF
   * - ``make cell-report``
     - PASS, SLVT 0.82% of standard cells, utilization 51.66%
   * - ``make scan-sim``
     - PASS, 17 chains on the ECO's netlist
   * - ``make xsim``
     - PASS

``img/run15_eco_threshold_min.png`` is the second try's final layout. It
looks as release 1.0.1's, with the new cells in fill sites beside the ring,
the configuration registers and the detector.

Not run here: ``signoff run --record`` and ``--release``, which only the
release run from a clean checkout makes, and the base's layout, which this
run took from run 12 without building it again.
