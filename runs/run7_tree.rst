Run 7: the split clock tree and the ECO
========================================

Run 6 reached its flops and macro clock pins at 309.9 to 386.8 ps at SS
(late arrivals, extracted), against the specification's 350 ps. The engine
gate drove 1,037 sinks over the whole die through four buffer levels and set
the balance target, and the register files hung on a loaded flop leaf were
the latest pins (trace in the replay table below). Run 7 takes run 6's
placement through the tree stage again with the tree change of ``b493720``,
then global and detailed routing, the final stage and ``make signoff``
(the ECO, the whole ``signoff run``, the views and our own checks) at
8 threads.

Tree change
-----------

- The five gates with more than 260 sinks are split by region
  (``clock_gate_split.tcl``): 5 gates become 16.
- Each macro gets a BUFx16f of its own at its clock pins, fed one level
  above the nearest leaf.
- A gate copy more than 10 um from its subtree's first buffer moves beside
  it (``clock_gate_place.tcl``). One copy sat 28 um away and took 54 ps in
  its ICG.
- The balance target of ``clk`` has a floor of 379 ps. Replays with targets
  of 361 to 375 ps launched the report registers a pad earlier, and the
  tree stage's hold repair on the report outputs stopped with RSZ-0060, as
  in run 5.

Replays of the tree stage on run 6's placement (placement estimates, repair
on; late arrivals at SS and FF, min / mean / max / skew in ps):

.. list-table::
   :header-rows: 1

   * - Tree
     - SS
     - FF
     - Hold left at the tree stage
   * - run 6's scripts
     - 352.0 / 367.5 / 444.0 / 92.0
     - 212.6 / 233.8 / 289.5 / 76.9
     - -30.2 ps
   * - macro buffers
     - 352.4 / 367.6 / 420.0 / 67.6
     - 212.6 / 233.9 / 272.3 / 59.8
     - -36.7 ps
   * - macro buffers, split at 260
     - 347.8 / 363.0 / 392.4 / 44.6
     - 208.1 / 225.3 / 244.6 / 36.5
     - -4.1 ps
   * - and the gate move, no floor (target 361.3 ps)
     - stopped
     - stopped
     - RSZ-0060, -50.2 ps
   * - and the gate move, floor 379 ps (``b493720``)
     - 347.8 / 362.9 / 380.6 / 32.8
     - 208.1 / 225.3 / 244.2 / 36.1
     - -4.1 ps

Run 7 reproduced the last row exactly (target 361.3 ps raised to 379.0 ps,
609 pads).

Flow
----

.. code-block:: text

   tree             Clock balance: target clk 361.3 ps raised to its floor
                    [INFO RSZ-0032] Inserted 9506 hold buffers.   (last pass; -4.1 ps left at m_axis_rpt_tlast)
   global route     Total  4044608  525894  13.00%  0 / 0 / 0
                    setup +0.002 ns after repair, 661 hold buffers
   detailed route   [INFO DRT-0199]   Number of violations = 0.    (70.5 min beside a CI run)

Stages 1 to 3 were copied from run 6, whose stage inputs are unchanged in
content, and their stamps were recorded again under the new flow/config.mk
(which gained only the include of flow/clock_tree.mk).

The whole ``signoff run`` on the final layout before the ECO (``-j 5``)
passed every check apart from slack, where one scan path missed hold at FF
by 0.17 ps (``u_transform.ing_read_enable_reg`` to
``u_ingest.read_port_q[1]_reg/SI``). The clocks check passed (sink slew
59.6 ps at TT). Setup was +1.5 ps at SS. Our clock report on the flow's
extracted SPEF:

.. code-block:: text

   clk  late  SS  310.5  329.7  353.5  43.0  FAIL    (u_doppler.earlier[4][18]_reg/CLK)
   clk  late  FF  188.4  206.1  228.0  39.6  PASS

The latest pins were the ``u_doppler.earlier`` flops behind
``_87544__split1``, whose gate the balance had padded once on placement
estimates. The estimate's offset to extraction was about 27 ps for these
flops, against the 42 ps measured on run 6's flops.

ECO
---

``make eco`` now removes the balance pad nearest to each clock pin that is
later than 345 ps at SS, unless that pad clocks a register in the fan-in of
an output (``82adb00``). A first version without that exception removed a
gate pad above report registers, and the outputs' hold after repair was
-33.5 ps with the margins (25 ps) included, against -19.7 ps without the
step. On run 7 the step removed 7 gate pads and kept one.

.. code-block:: text

   ECO:   pad clkpad_gate_2_73 kept: it clocks a register that launches to an output
   ECO:   pad clkpad_gate_1_115 removed (latest pin below it 353.5 ps)
   ECO: 7 balance pads removed above pins later than 345 ps
   setup repair     final | ... | 5.261 | ... u_transform.u_reference.phase[2][21]_reg/D
   hold repair      final | ... | -19.748 | -856.962 | m_axis_rpt_tdata[63]   (5 ps margin and flow.sdc's 20 ps port margin included)
   ECO: 183 cells new or moved, 2833 beside them, 5010 nets routed again
   [INFO DRT-0199]   Number of violations = 6588.     (first iteration)
   [ERROR DRT-1231] Pin u_doppler.shift_x\[21\]_reg/SI does not have access point
   ECO: detailed routing stopped (DRT-1231); routing the nets of 3 cells again

The hold repair left the report outputs inside the margins only, at about
+5 ps against ``func.sdc``; their setup at SS bounds the delay that can be
added. The router stopped after its second iteration (30 minutes) on three
scan pins of cells that the ECO had not touched. The second attempt, with
every touched net's wires removed again, went 17,765, 2,777, 2,105 and
then 1,022 violations, which stood to the 64th iteration, and the ECO
stopped on its own check:

.. code-block:: text

   Error: eco.tcl, 479 ECO: detailed routing left 1022 violations (.../eco/eco_route_drc.rpt)

Of the 1,022, 814 are metal spacing and 29 shorts, and 542 involve a clock
net, mostly the first net below a gate (``clknet_0_*``), which carries the
tree's double-spacing rule. These nets lost their wires only for being
beside new cells, and the first attempt's router had also moved wires of
nets that the second attempt kept. No ECO result exists for run 7.
The ECO that followed routes every net again; its runs on run 7 and on run 8
(a clean checkout that reproduced run 7) are in ``run8_clean.rst``.

Figures of the final layout before the ECO: ``runs/reports/run7_signoff.txt``
(sign-off excerpt), ``run7_final_clock_slow.txt``, ``run7_final_clock_fast.txt``
and ``run7_final_cells.txt`` (SLVT 0.84% of 66,153 standard cells,
utilization 45.83% at the floorplan and 51.44% final). The sign-off run also
showed that nothing failed any more under the pending row of the clocks
check, which was then removed.

Not checked on run 7: the scan shift simulation and the four-state
simulation on its netlist (run 6's netlist passed both; the gate copies share
their gate's enable and scan enable), and the hand-off views.
