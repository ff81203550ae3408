Run 24: release 2.0 rebuilt from an empty build folder
======================================================

Run 23 signed off release 2.0 on run 21's kept build folder, whose stages
were taken as ``922e532``'s because no input of theirs differs in content
(``run23_release_2.0.rst``). Run 24 builds the same commit again from
nothing, to show that the committed files alone give the signed-off layout.

What ran
--------

A clean clone of ``922e532`` beside the lock, with an empty build folder and
an empty HOME: ``make signoff NUM_CORES=8 ECO_CORES=14 SIGNOFF_JOBS=6``,
started at 17:10 UTC. For its first hour it shared the machine with run
23's own checks and ``--release`` run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - synthesis and outline report (46.11% starting utilization)
     - 17:12
     - 2
   * - floorplan
     - 17:14
     - 2
   * - placement, spare groups, scan stitch
     - 17:31
     - 17
   * - clock tree
     - 17:38
     - 7
   * - global route
     - 17:49
     - 11
   * - detailed route and fill (16,150 violations after the first pass, as
       in run 21, then 0)
     - 18:44
     - 55
   * - final report and GDS
     - 18:48
     - 4
   * - ECO, every net routed again at 14 threads (16,244 and 1,732
       violations after the first passes, as in run 21, then 0), its final
       report
     - 19:26
     - 38
   * - ``make eco-vt`` (34 cells to SLVT in 37 tries), final report and GDS
     - 19:32
     - 6
   * - ``signoff run --record``
     - 19:54
     - 22
   * - views and our own checks
     - 20:19
     - 25

Repeat
------

The base layout repeats run 21's: ``6_final.def`` and ``6_final.v`` are
equal byte for byte, and ``6_final.spef`` differs only in its date line
(the synthesized netlist differs only in the clone's path in a source
attribute). The ECO's route repeats too, so ``make eco-vt`` began from the
same misses (hold -7.30 ps at FF, setup -18.96 ps at SS) and made the same
34 swaps, and the final ``6_final.def``, ``6_final.v`` and ``6_final.spef``
(date line aside) of the ECO variant are equal to run 23's. The ECO's key
differs from run 23's, since it hashes the base's ``6_final.odb``, whose
bytes differ between builds of the same layout, so run 24 routed the ECO
again rather than keep it.

Sign-off and our own checks
---------------------------

``signoff run --record`` ended ``SIGNOFF PASS prach: 28 passed`` with every
figure equal to run 23's: the figures that it wrote to ``runs/signoff.csv``
are those that run 23 wrote (setup +3.2 ps, hold +1.7 ps, 83.95 mW,
309,489 um of wire).

Our own checks all passed (``make signoff: all steps passed``, end at
20:19 UTC, 3 h 9 min in all): views (12 files), views check (87 of 87),
``lef-pins``, ``clock-final``, ``spine-window``, ``cell-report``,
``spare-report``, ``port-registers`` (84 of 84), ``scan-sim`` (17 chains)
and ``xsim``. The clock, spine window, cell, spare and port register
reports are equal line for line to run 23's
(``reports/run23_*``), paths aside, so run 23's excerpts stand for both.
``signoff run --release`` was not run again on run 24's database; it ran
on run 23's, whose layout files are equal to run 24's.

So ``make signoff NUM_CORES=8 ECO_CORES=14`` on a clean checkout of
``922e532`` beside the lock rebuilds release 2.0 exactly, in about three
hours on this machine.

