Run 19: a release run of 2.0 stopped in detailed routing
=======================================================

A clone of ``6211b76`` beside the lock, with an empty build folder, started
``make signoff NUM_CORES=8 SIGNOFF_JOBS=5`` at 15:38 UTC. It was the
release run of 2.0 with the fixes of run 18's record and three more for its
open misses:

- ``flow/config.mk``: ``SLEW_MARGIN = 10``, so that the flow's
  ``repair_design`` at placement and global route keeps 10% under the
  320 ps slew limit (run 18 read up to 325.1 ps at FF after the ECO).
- ``flow/scripts/eco.tcl`` step 1b: the gate pads above clock pins later than
  340 ps at SS are removed (345 ps before), in up to three rounds on the new
  timing, and leaf pads are passed over.
- ``flow/scripts/eco.tcl`` step 1c: ``repair_design`` with a 10% margin
  before the timing repairs.

At 16:50 UTC a trial of the ECO's steps put step 1c in doubt (below), and
at 16:51 ``f27319d`` started as the release run in a clone of its own (run
20). This run went on as a spare base until 17:39 UTC, when it was stopped
55 minutes into detailed routing, before the two runs' detailed routes
could meet on the machine's 47 GB. The CI run of ``6211b76``
ran beside its first hour and passed 6 of 6 steps (31.1 minutes at 6
threads, slower than the usual 17 to 23 for sharing the machine).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement (3_4 resize)
     - ``repair_design -slew_margin 10``: 3 slew violations, 9 buffers and 1
       resize
   * - clock tree
     - the balance's own target for ``clk`` was 367.6 ps on placement
       estimates, raised to its floor of 379 ps; 557 pad buffers
   * - global route
     - 0 overflow (M2 27.1%, M3 21.9%); setup -23.7 ps at SS (20 endpoints,
       TNS -86.8 ps, the worst ``u_doppler.context_hot[1]_reg`` to
       ``u_doppler.estimate[0][15]_reg``, launched through three gate pads);
       no hold violation; 320 hold buffers
   * - detailed route
     - stopped after 55 minutes, in its second pass at 11,269 violations

Run 18's global route, with the 0b3774e flow, had held +30 ps of setup. The
two changes ahead of the tree since then, the scan outputs' port buffers
(``d3d552d``) and the slew margin, both change the placement; which of them
cost the setup at global route was not measured.

The ECO trial
-------------

With no routed database on this machine, the ECO's steps up to the route
were tried on this run's global-route database, with placement estimates in
place of the extracted SPEF and the incremental global route left out (a
scratch copy of ``eco.tcl``, not committed). On placement estimates the
clock arrives much later than once extracted (1,909 clock pins later than
340 ps, up to 375.9 ps, against run 18's extracted 354.0 ps), so step 1b
removed 132 gate pads in two rounds; the counts say nothing of the ECO on
the routed layout. Then ``repair_design`` stopped with EST-0104
(inconsistent parasitics state). A second trial without step 1c stopped
with the same error in ``repair_timing -setup``, so the error comes from
the trial's placement estimates after the pads were removed, not from
``repair_design`` itself; run 18's ECO ran ``repair_timing`` after removing
11 pads on the extracted SPEF without it. Whether ``repair_design`` runs on
the extracted SPEF after step 1b was therefore not found out. Step 1c was
left out of the release run all the same, so that its ECO keeps to the
commands run 18's ECO ran; the slew margin stands on the flow's own
``repair_design``. The comment that ``f27319d`` put into ``eco.tcl`` gives
the first trial's error as the reason and does not say that the second
trial showed it to be the trial's own; this record corrects it.

The trial also showed the pad search keeping the pads above registers
at the report outputs, as before.
