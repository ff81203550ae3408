Run 18: first release run of 2.0, sign-off open
===============================================

A clone of ``0b3774e`` beside the lock, with an empty build folder, ran one
``make signoff NUM_CORES=8 SIGNOFF_JOBS=5`` from 11:08 UTC. The flow went
from synthesis to GDS and through the ECO without a stop, and ``signoff run
--record`` ended ``SIGNOFF FAIL prach (not signed off): 26 passed; failed:
slack, electrical``, both on the report interface and the scan outputs. Release 2.0 is therefore not
signed off by this run. The three causes are fixed in later commits, each
tried on this run's database as far as the time allowed, and the next
release run starts from them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - synthesis and outline report (46.11% starting utilization)
     - 11:11:49
     - 3.8
   * - floorplan, pins from ``flow/pins/release_1_1.txt``
     - 11:13:26
     - 1.6
   * - placement, 49 spare groups, scan stitch
     - 11:29:16
     - 15.8
   * - clock tree
     - 11:38:22
     - 9.1
   * - global route (0 overflow)
     - 11:53:54
     - 15.5
   * - detailed route (16,066 ... 0 violations) and fill
     - 13:04:36
     - 70.7
   * - final report and GDS
     - 13:09:37
     - 5.0
   * - ECO (route 15,957 ... 0 violations)
     - 14:14:55
     - 65.3
   * - ECO report and GDS, ``make eco-vt``, report and GDS again
     - 14:22:56
     - 8.0

The tree and global route stages repeated run 17's second try log for log
(same setup and hold figures), so the flow repeats at 8 threads.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
         fail slew/func/FF: 25 pins over; worst _64599_/A 0.3251 ns (at most 0.32)
         fail slew/shift/FF: 25 pins over; worst _64599_/A 0.3251 ns (at most 0.32)
         fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  slack        34 of 36 items passed
         fail output_setup/func/SS: -0.050625 ns, u_core_reset_sync.data_out_reg/QN to m_axis_rpt_tvalid; 5 of 101 endpoints miss
         fail output_hold/func/FF: -0.002269 ns, u_report.tvalid_q_reg/QN to m_axis_rpt_tvalid; 1 of 101 endpoints miss

Every other check passed: lock (compared), design, size (47,738 of
100,000 cells), structure, bench 16 of 16, placement, crossings 11 of 11
(with THRESHOLD_MIN's registers in the qualified entry, design review B3),
lvs, parasitics, corners, grid, equiv, coverage, power, macros, ir,
constrained, clocks, exceptions, sdc, rtl, routing, gatesim 24 of 24, drc,
mutants and goals. Its figures:

.. code-block:: text

   synth_cells=51091 die_area_um2=33189 core_area_um2=31614 cell_area_um2=9225.6
   wire_length_um=3.1181e+05 power_mw=84.079 setup_slack_ns=-0.050625
   hold_slack_ns=-0.002269 timed_endpoints=40030

``runs/signoff.csv`` keeps release 1.1's rows, since these figures belong
to no release.

Causes and fixes
----------------

``m_axis_rpt_tvalid`` is the AND of the report's valid register and the core
reset, so its last gate is shared by two paths: the valid register, which
needs hold delay at FF, and the reset synchronizer, whose setup at SS is
short.

- The ECO read no dont_use list, so its hold repair put 226 HB delay cells
  in, which the flow's stages bar. One of them, on the reset path to
  ``m_axis_rpt_tvalid`` (``hold19627``, HB4xp67, 121 ps at SS once routed),
  met setup with 2.0 ps before the route, when its output net had no
  parasitics, and missed it by 50.6 ps at sign-off. Fix ``94cd992``: the
  ECO sets ``DONT_USE_CELLS`` as the flow's stages do, and its hold repair
  keeps 15 ps of setup for the wires of new nets.
- The ECO's output step (2b) buffered 57 short outputs at their ports, but
  ``m_axis_rpt_tvalid`` had no setup room at its port, so it was left at
  -17.1 ps against the flow's margin and read -2.27 ps against a 350 ps
  spine at sign-off. ``make eco-vt`` found no SLVT cell on that path. Fix
  ``cf78e01``: the buffer goes in front of the load pin nearest the port on
  the worst hold path whose setup has room, here the shared NOR gate's input
  from the valid register.
- The scan stitch now follows the flow's port buffering, so the last flop of
  each chain drove its ``scan_out`` pin directly (``port_buffers``). Fix
  ``d3d552d``: the stitch places a BUFx2 port buffer on each scan output.

With ``94cd992`` and ``cf78e01``, the ECO repeated on this run's final
database up to its route put 270 hold cells in, none of them HB, and left
every report output within 3.3 ps of the flow's hold margin and
``m_axis_rpt_tvalid`` within 0.8 ps, that is +9.2 ps against a 355 ps spine
at FF. That trial was stopped before its route, so its setup after routing
and its sign-off were not measured.

The slew misses at FF (25 pins, the worst two on ``net5296``, a BUFx10
with 96 loads, at most 5 ps over the 320 ps limit) were not examined
further in this run. The ECO does not run ``repair_design``
after its hold repair.

Own checks
----------

The first own checks ran on the ECO's database from the same clone into a
folder of their own while ``make signoff`` was still signing off, so that
their results were in before this record was written.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``make spare-report``
     - PASS
     - 49 groups of 17 cells (87.2 um2), ties, loads, clocks, scan enable
       and chains as planned, every control register within 19.6 um of a
       group (``u_detector.in_data[55]_reg``)
   * - ``make cell-report``
     - PASS
     - SLVT 1.20% of 67,741 standard cells, spares 0.94% of the standard
       cell area, utilization 45.88% at the floorplan and 51.91% final
   * - ``make spine-window``
     - FAIL
     - SS: ``m_axis_rpt_tready`` setup +13.24 ps at 350 ps (window up to
       363.2 ps), ``m_axis_rpt_tvalid`` setup -31.79 ps (window from
       381.8 ps); FF: ``m_axis_rpt_tvalid`` hold -2.27 ps (window up to
       347.7 ps)
   * - ``make clock-reports`` on the ECO's SPEF
     - FAIL at SS
     - ``clk`` late arrival 275.2 to 354.0 ps at SS, skew 78.8 ps, over the
       350 ps limit at ``u_transform.u_reference`` delta registers; FF 176.1
       to 233.8 ps, skew 57.7 ps; ``ring_clk`` passes at both corners
   * - ``make scan-sim``
     - PASS
     - 17 chains shifted on the ECO's netlist, the 49 spare flops among
       them

The placement differs from release 1.1's (``img/run18_final.png``, drawn
by ``make picture-final`` on the ECO's database, spares in magenta): part of
the transform, with the reference generator, now sits in the north-west
pocket that the Doppler estimator filled before, and its clock arrives
last. The clock insertion at SS is a fourth miss for the next
run, beside the three of sign-off.

``make signoff`` itself then wrote the views (``views: PASS, 12 files``),
and ``make views-check`` passed 87 of 87 items. ``make lef-pins`` passed:
the LEF abstract has the outline 213.408 x 155.52 um and all 273 signal
pins equal to ``flow/pins/release_1_1.txt``, and its text from the first
``PIN`` to the end equals release 1.1's LEF (run 16's ``build/views_1_1``)
line for line. Its clock reports failed at SS, as above.

Not run in this record: ``signoff run --release``, since ``--record`` did
not pass. The spine window, cell report, spare report, scan and four-state
simulations of ``make signoff`` itself had not ended when this record was
written, and the session ended the run (the first four had passed or
failed as in the table above, from the same database).

Excerpts: ``reports/run18_signoff.txt``, ``reports/run18_eco_log.txt``,
``reports/run18_spine_window_slow.txt``, ``reports/run18_spine_window_fast.txt``,
``reports/run18_clock_slow.txt``, ``reports/run18_spares.txt`` and
``reports/run18_cells.txt``.
