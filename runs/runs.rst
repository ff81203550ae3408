Runs
====

One row per run that decided something. Slack is at SS for setup and FF for
hold, from the flow's own report of that stage (ideal clocks at 350 ps before
the tree, with scan flops, clock gates, 5% OCV and 28 ps setup uncertainty).
Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - first synthesis, ``LANES = 4``
     - ``d38a7fe`` and working tree
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 76,489 synthesized
     - 9,893
   * - trial placement, ``LANES = 2``
     - ``6a42c23`` with the flow of ``de43411``
     - detailed placement
     - -17.8
     - -663
     - -14.4 (before hold repair)
     - not routed
     - not routed
     - 50,897 synthesized, 49,632 placed (55,265 with taps)
     - 7,608
   * - clock tree trial
     - ``de43411`` and ``cts_post.tcl`` of the next commit
     - clock tree
     - -487
     - -27,704
     - not read
     - not routed
     - not routed
     - as placed plus tree buffers
     - not read

Records: ``first_synthesis.rst``, ``trial_placement.rst``, ``cts_trial.rst``.
