Run 2: the first full pass
==========================

Run 2 takes the trial synthesis (RTL ``6a42c23``, 50,897 cells) through the
flow of commit ``ee1dce6``: clock gates moved to one level after the
floorplan, placement, the tree with our balance (``runs/clock_tree.rst``),
global routing with repair, and detailed routing, all at 6 threads in a
worktree of that commit. The RTL frozen at ``8cd26d2`` differs only in
assertions.

Stage times: floorplan and placement 15.6 minutes, tree 9.2 minutes (7.3 of
them timing repair), global route with repair about 60 minutes (the setup and
hold repair alone 29 minutes), detailed route 140 minutes (2 hours 20 minutes
for ``detailed_route`` alone), then the flow's antenna repair after detailed
routing. ASAP7 has no antenna rules, yet each of its checks (up to three)
took over 25 minutes on one thread and 20 GB, so the route stage had not
written its database when this pass was recorded. The flow now skips that
repair (``SKIP_ANTENNA_REPAIR_POST_DRT``), which leaves the stage's one
closing check.

.. code-block:: text

   tree stage, repair      final |  1 |  91 | 0 | 0 | 2 | +0.0% |  0.012 | ... u_detector.pick_sum[16]_reg/D
                           [INFO RSZ-0032] Inserted 399 hold buffers.   (hold WNS 8.778 ps, 10 ps margin)
   global route            Total  4044820  526144  13.01%   0 / 0 / 0
   global route, repair    final | 17 | 296 | 11 | 1 | 4 | +0.0% |  0.085 | ... m_axis_rpt_tdata[47]
                           [INFO RSZ-0032] Inserted 397 hold buffers.   (hold WNS 10.004 ps)
   detailed route          [INFO DRT-0199]   Number of violations = 0.
                           Total wire length = 303715 um.  Total number of vias = 606701.

On global-route parasitics our own reports give (``runs/reports/``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - SS
     - FF
   * - ``clk`` insertion delay, every flop and macro pin (late, 5% derate)
     - at most 350 ps
     - 366.1 to 453.7 ps
     - 223.5 to 293.3 ps
   * - ``clk`` skew
     - at most 80 ps
     - 87.6 ps
     - 69.9 ps
   * - ``ring_clk`` insertion delay and skew
     - 350 ps and 80 ps
     - 165.0 ps, 18.9 ps
     - 97.3 ps, 8.2 ps
   * - SLVT share of standard cells
     - at most 25%
     - 0.91% (632 of 69,269)
     -
   * - Utilization (cells, taps and macros over the core)
     - 46% at the start
     - 45.81% at the floorplan, 52.07% after global route
     -

The skew grew from 71.6 ps after the tree (placement parasitics) to 87.6 ps on
the global routes. The latest pins are the transform's register-file clock
pins (453.7 ps) and the flops beside them on the same leaves; the earliest are
sequencer and ingest flops on the root register tree (366.1 ps). The
register files' clock pins (25 fF each) sit on flop leaves, which the
balance pads by the leaf's mean, so the macros end up late on their leaves.

Not run on this layout yet: fill, the final database and GDS, the whole
``signoff run`` in both modes, the hand-off views and the scan shift
simulation on the final netlist. Run 3 (``runs/clock_tree_insertion.rst``)
was stopped after its tree stage.
