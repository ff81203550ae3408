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

Run 3 (``runs/clock_tree_insertion.rst``) was stopped after its tree stage.

Run 2 at sign-off
-----------------

The route stage of run 2 did write its database in the end (fill and the
final database followed), and the GDS was streamed from it with the flow's
``do-gds`` step. The whole ``signoff run`` then ran on it in both modes
(``signoff run signoff/prach.toml -j 6 -D results=...``, command version
1.6d, 25 minutes), with the configuration of commit ``de52497``. The netlist
is the trial synthesis of RTL ``6a42c23``, so this run shows the classes of
misses; it is not the sign-off of the frozen RTL.

Passed, once the ``signoff/pending`` rows written before any final layout
existed are set aside: lock, design, size, bench, coverage, mutants,
gatesim, equiv, structure, placement, macros, grid, routing, antenna (the kit
has no antenna rules), power, ir (1.64%, 11.5 mV), drc (0 violations beside
the kit's 38,807 stock markers), lvs (metal traced to the cells' pins; the
kit has no LVS deck), corners, parasitics, sdc, constrained, exceptions,
goals. Setup slack +9.4 ps at SS, +71.0 ps at TT, +93.3 ps at FF in ``func``.

.. code-block:: text

   OPEN  crossings    85 crossings with no [[crossing]] entry ... (drafts in crossings/unlisted.toml)
   OPEN  electrical   slew/func/SS: 9300 pins over; worst u_transform.u_rotator1.carry_i[23]_reg/SE 316.6 ns (at most 0.32)
   OPEN  slack        hold/func/SS: -0.007739 ns, s_axis_ing_tdata[118] to u_ingest.tdata_q[118]_reg/D
                      output_hold/func/FF: -0.012053 ns, u_ingest.tready_q_reg/QN to s_axis_ing_tready
   OPEN  clocks       slew/func/TT: 102.04 ps (at most 60), u_transform.bank_write_frame[1][0]_reg/CLK; 28 of 9196 pins over
   OPEN  rtl          registers: 1321 of 9051 registers' next states differ from the RTL (netlist of RTL 6a42c23)

Diagnosis and fixes (commits ``f7ae368``, ``15fdf5c``, ``84c7f92``):

- Crossings: the entries named the ring registers without the netlist's
  ``_reg`` suffix and matched nothing. Named as the netlist names them, the
  check passes on this netlist (``--only crossings``, 11 of 11 items apart
  from the stale pending row).
- Scan enable slew: ``func.sdc`` holds ``scan_en`` at 0 by case analysis, and
  the resizer leaves constant nets alone, so its 9,300 loads hung on the port
  unbuffered. The flow now reads ``constraints/flow.sdc``, which is
  ``func.sdc`` with ``scan_en`` free; sign-off still reads ``func.sdc`` and
  ``shift.sdc``. In the next run the placement's ``repair_design`` spread the
  scan enables over 201 nets of at most 88 loads.
- Port hold: four port paths met hold by 10 ps at global route and missed by
  up to 12.1 ps after extraction; their clock pins end on balance pads whose
  arrivals moved by up to 22 ps. ``flow.sdc`` gives the port paths 20 ps
  more at their minimum delays.
- Clock sink slew: 28 pins on seven leaf nets, each with few sinks spread over
  up to 65 um or 30 um from its driver (``clknet_3_1__leaf__45742_``: seven
  sinks from x = 68.6 to 133.5 um, driver at the west end). ``make eco``
  (``flow/scripts/eco.tcl``) splits such nets with a clone of the driver and
  repairs the last hold misses on the routed database.
- Register mismatch: expected on a netlist of older RTL; it is judged again on
  the frozen RTL's netlist.
