Run 21: the ingest and report pins registered, from synthesis to sign-off
=========================================================================

Runs 18 and 20 missed the port timing of ``m_axis_rpt_tvalid`` through the
core reset net. The pin was ``tvalid_q & rst_n``, so the reset synchronizer's
second stage launched to it through the whole reset fanout (run 18: output
setup at SS -50.6 ps; run 20's routed base: output hold at FF -8.9 ps), and
``s_axis_ing_tready`` was built the same way. ``935b7a7`` registers both pins
and ``m_axis_rpt_tlast`` at the pin and clears them from the synchronizer's
output, one edge ahead of every other ``clk`` register, which now resets from
one register more (``core_reset_q``). On this run neither pin is among the
ports that miss, and ``make port-registers`` passes 84 of 84 outputs on the
synthesized database (it fails on that of ``b800152``, with both pins driven
through ``NOR2x1``).

A clone of ``f7fe23a`` beside the lock, with an empty build folder, started
``make signoff NUM_CORES=8 SIGNOFF_JOBS=5`` at 03:11:52 UTC. It was stopped at
05:21:58, once the routed base was recorded, so that the ECO could run from
a later commit. A clean clone of the later commit then ran ``make signoff
NUM_CORES=8 ECO_CORES=14 SIGNOFF_JOBS=6`` on the same build folder: first
``c92a3c3``, whose ECO routed the changed nets alone, then, after that route
had stopped, ``408f46b``, whose ECO routes every net again. No input of the
flow's stages differs between the three commits, so
``flow/scripts/stage_stamps.py`` kept stages 1 to 6 each time and make went on
from the ECO. ``signoff run --record`` ended ``SIGNOFF FAIL``: the layout is
not signed off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Run 20
   * - synthesis and outline report (51,211 cells, 46% starting utilization)
     - 2.9
     - 4.0
   * - floorplan, pins from ``flow/pins/release_1_1.txt``
     - 2.1
     - 2.8
   * - placement, 49 spare groups, scan stitch
     - 19.4
     - 23.4
   * - clock tree (target 374.8 ps raised to the floor of 379 ps, 557 pads)
     - 10.4
     - 12.2
   * - global route (0 overflow, setup -24.5 ps at SS)
     - 18.4
     - 19.7
   * - detailed route (16,150, 1,704, 1,005, 13, 7, 4, 0 violations) and fill
     - 71.5
     - 134.5
   * - final report and GDS
     - 4.6
     - 6.3
   * - ECO, every net routed again at 14 threads (16,244, 1,732, 977, 29, 5, 5,
       0 violations)
     - 55
     -
   * - ECO report and GDS, ``make eco-vt`` (no swap), report and GDS again
     - 14
     -

The routed base took 2 h 10 min, against run 20's 3 h 23 min on a slower
machine; detailed routing's peak memory was 24.1 GB at 8 threads and 27.4 GB
at 14.

The ECO
-------

On the base's extracted SPEF at SS, ``clk`` reached its latest flops at
355.3 ps (``u_detector.peak_sum[*]_reg``), over the 350 ps limit. The ECO's pad
search at 350 ps removed three gate pads (``clkpad_gate_3_35``,
``clkpad_gate_2_103``, ``clkpad_gate_2_102``) and left seven pins later than
350 ps, the latest 353.5 ps: the write and read clocks of
``u_detector.u_acc1.u_ram``, which have no pad above them. Hold repair added 84
cells and step 2b 53 output buffers, 137 cells new or moved in all.

The route of the changed nets alone (``ECO_ROUTE=changed``, ``c92a3c3``) took
273 of 66,653 nets: 1,015 violations after the router's first pass, 790 after
the second (254 M1 and 513 M2 spacing violations that the second pass left as
they were), and then ``[ERROR DRT-1231] Pin u_detector.floor_total\[26\]_reg/SE
does not have access point`` in the third, on a flop that the ECO had not
touched. The script fell back to the full route as written, and the run was
restarted from ``408f46b``, where the full route is the default; the ECO's
steps before the route repeated exactly (the same pads, 84 and 53 cells).

Sign-off
--------

``signoff run signoff/prach.toml -j 6 --record``:

.. code-block:: text

   FAIL  slack        33 of 36 items passed
         fail output_setup/func/SS: -0.019045 ns (at least 0), u_report.m_axis_rpt_tdata[16]_reg/QN
              to m_axis_rpt_tdata[16]; 9 of 101 endpoints miss, by 0.04992 ns in all
         fail hold/func/FF: -0.007296 ns (at least 0), u_ingest.word_data[1][5]_reg/QN to
              u_ingest.u_ing_ram1.u_ram/wd_in[5]; 1 of 19824 endpoints miss
         fail hold/shift/FF: the same path
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 60.497 ps (at most 60), u_ingest.word_data[3][109]_reg/CLK; 1 of 9255 pins over
         fail slew/shift/TT: the same pin

The verdict line: ``SIGNOFF FAIL prach (not signed off): 26 passed; failed:
slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. Bench (16 of 16), gate-level simulation (24 of 24), mutants,
coverage, equivalence, crossings, electrical, routing, DRC, LVS, power
(83.93 mW) and IR drop (1.63% on VSS, 1.58% on VDD) passed
(``reports/run21_signoff.txt``). ``--record`` wrote its figures into the
clone's ``runs/signoff.csv`` (``reports/run21_signoff_figures.csv``); that
file at the head keeps the figures of the signed-off release, and
``--release`` did not run.

Every miss comes from the ECO's full route, which changes the wires of every
net after the ECO has judged its changes on the base's parasitics:

- ``m_axis_rpt_tdata[16]``: step 2b put ``eco_hold_out_37`` in front of the
  port where the base showed 32.6 ps of setup at SS, against the 30 ps that it
  asks for (5 ps of margin and 25 ps for the buffer). After the route the path
  is 51.6 ps slower: the buffer drives the 5 fF port load with 49.6 ps of slew
  (36.9 ps of delay), behind 15 hold buffers of the flow's own repair. Eight
  more report outputs miss by 0.9 to 7.2 ps. Hold at FF on the report
  outputs is +16.4 ps at the worst against the spine (our STA of the ECO's
  SPEF with ``func.sdc``).
- ``u_ingest.u_ing_ram1.u_ram/wd_in[5]``: a flop and one inverter before the
  RAM's data pin, with no hold cell; the RAM's clock arrives 18.7 ps after the
  flop's at FF. ``make eco-vt`` found no SLVT cell on the path.
- ``u_ingest.word_data[3][109]_reg/CLK``: 60.5 ps at TT, 0.5 ps over; the ECO
  splits a leaf only above 65 ps at SS (53 ps at TT), and no leaf was over
  that before the route.

Not in sign-off, our own checks
-------------------------------

``make signoff`` ended ``make signoff: failed: signoff-run clock-final
spine-window``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make views``, ``make views-check``
     - pass, 12 files; 87 of 87 checks
   * - ``make lef-pins``
     - pass, outline and every signal pin equal to release 1.1's
   * - ``make clock-final`` (``reports/run21_clock_*.txt``)
     - fails at SS: ``clk`` 305.6 to 353.5 ps, skew 47.9 ps, over 350 ps at
       ``u_detector.u_acc1.u_ram`` (wclk 353.5, rclk 352.9) and at three
       ``u_transform.u_rotator1.sample_q`` flops (350.5 to 350.7 ps); FF
       passes, 188.4 to 230.4 ps, skew 42.1 ps
   * - ``make spine-window`` (``reports/run21_spine_window_*.txt``)
     - fails at SS, 351.4 to 363.2 ps (start above 345 ps, setup of
       ``m_axis_rpt_tdata[16]``); FF passes, 159.3 to 366.3 ps
   * - ``make cell-report``
     - pass, SLVT 1.08% of cells; utilization 45.89% at the floorplan, 51.74%
       final
   * - ``make spare-report``
     - pass, 49 groups of 17 cells, worst reach 19.3 um
   * - ``make port-registers``
     - pass, 84 of 84 outputs
   * - ``make scan-sim``, ``make xsim``
     - pass, 17 chains; no control output unknown after reset

A route of two nets
-------------------

A scratch script (not committed) took the ECO's final database, added one
buffer in front of ``u_ingest.u_ing_ram1.u_ram/wd_in[5]``, legalized it alone,
destroyed the wires of its two nets and ran ``detailed_route`` at 6 threads.
Its first pass took 20.5 minutes and ended with 769 violations, 253 M1 and
516 M2 spacing, nearly the counts (254 and 513) that the changed-nets route
kept through its second pass. The trial was stopped there. So a fresh router
session on this block's routed database counts some 770 spacing violations
that do not depend on what changed, and that the router's passes do not
remove, while sign-off's DRC passed the layout before the trial (on 71 of
the die's 352 windows). Their cause was not found.
This, more than the changed nets, is why a partial route does not converge
here.

What it shows
-------------

- Registering the pins removed the reset path from the port timing. The
  routed base met setup in the flow's final report (+6.3 ps at SS against
  ``flow.sdc``, with the spine at 355 ps); after the ECO the same report reads
  -18.1 ps.
- The ECO decides on one set of parasitics and routes on another. Its full
  route moved an output's setup by 51.6 ps and a RAM input's hold by more
  than its 5 ps margin, and only one clock leaf crossed a limit. A route of
  the changed nets alone does not converge here, so fixes after the route
  must either need no new wire (threshold-voltage swaps of the same shape,
  as ``make eco-vt`` does for hold) or come with margins that cover the
  route. The output buffer's cost in step 2b (25 ps) is below what this route
  took.
- ``u_detector.u_acc1.u_ram``'s clock pins end at 353.5 ps on the base, behind
  a net of 15 loads whose far end sees 90 ps of slew at SS; the ECO's split
  acts on leaf nets only, by sink slew.

Picture: ``img/run21_final.png`` (``make picture-final`` on the ECO's
database, spares in magenta).
