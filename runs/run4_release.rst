Run 4: the frozen RTL from a clean checkout, and the ECO
=========================================================

Run 4 is ``make signoff`` on a clean worktree of commit ``15fdf5c``: synthesis
of the frozen RTL, floorplan, placement, tree, global and detailed routing,
fill, the final report and the GDS, at 8 threads. The whole flow took 98.6
minutes. The route stage alone took 58.8 minutes (run 2 took 140 at 6
threads), and global routing with its repair took 12.5 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Peak memory (GB)
   * - synthesis
     - 1.9
     - 0.6
   * - floorplan
     - 1.4
     - 0.8
   * - placement
     - 11.9
     - 1.3
   * - tree, repair
     - 8.3
     - 1.6
   * - global route, repair
     - 12.5
     - 2.4
   * - detailed route
     - 58.8
     - 23.4
   * - fill, final report, GDS
     - 3.9
     - 2.5

.. code-block:: text

   placement, repair_design   scan_en's 9,299 scan enables on 201 nets, at most 88 loads a net
   tree, repair               [INFO RSZ-0046] Found 7437 endpoints with hold violations.
                              final | 0 | 2460 | 0 | +7.6% | -24.278 | -1062.320 | u_detector.u_acc1.u_ram/raddr_in[5]
   global route               Total  4044613  517664  12.80%  0 / 0 / 0
   global route, repair       final | 8 | 132 | 8 | 1 | 3 | +0.0% | 0.040 | ... u_detector.u_acc0.u_ram/wdata_in[18]
                              final | 0 | 21 | 0 | +0.7% | 9.323 | 0.000 | u_ingest.word_data[2][118]_reg/SI
   detailed route             [INFO DRT-0199]   Number of violations = 0.
                              Total wire length = 298670 um.  Total number of vias = 609784.

The tree stage found 7,437 hold misses against 6,709 in run 2, most of them
scan paths (Q to SI), which the flow now times because ``scan_en`` is free in
``constraints/flow.sdc``.

Sign-off of the routed layout
-----------------------------

The whole ``signoff run`` in both modes (command version 1.6d, ``-j 4``,
25 minutes) passed every check on this layout apart from these, once the
``signoff/pending`` rows written before any final layout are set aside:

.. code-block:: text

   OPEN  rtl     registers: 1321 of 9044 registers' next states differ from the RTL: u_detector.list_key[1][0], ...
   OPEN  slack   setup/func/SS: -0.012863 ns, u_detector.term[0][23]_reg/QN to u_detector.u_acc1.u_ram/wdata_in[41]; 58 of 19835 endpoints miss
                 hold/func/FF: -0.004515 ns, u_transform.lag_index[0]_reg/QN to u_doppler.in_index[0]_reg/D; 39 of 19751 endpoints miss
                 output_hold/func/FF: -0.02946 ns, u_report.m_axis_rpt_tdata[8]_reg/QN to m_axis_rpt_tdata[8]; 67 of 101 endpoints miss
   OPEN  clocks  slew/func/TT: 107.9 ps (at most 60), u_transform.bank_read_enable[2]_reg/CLK; 24 of 9196 pins over

IR drop 1.64% (11.5 mV), DRC 0 violations beside the kit's 38,795 stock
markers, utilization 52.2%, 69,632 placed cells, 298,670 um of wire, 85.2 mW.
The scan enables no longer break the slew limit (electrical passes).

Our own checks on the final layout (``runs/reports/run4_final_*.txt``): the
clock report on the extracted SPEF gives 365.4 to 441.4 ps at SS (skew 76.0
ps, insertion not met) and 226.9 to 287.8 ps at FF (skew 60.9 ps); the latest
pins are the register files' clock pins (441.4 ps). On global-route
parasitics the same tree had read 417.6 to 511.3 ps, so the estimate there is
about 70 ps pessimistic at the latest pins. SLVT 0.70% of 69,632 standard
cells; utilization 45.78% at the floorplan and 52.20% final. The scan shift
simulation passes through all 17 chains of the final netlist, and the
four-state simulation passes.

Causes:

- Register pairing (rtl): the stock coarse steps of synthesis packed
  neighbouring words of register arrays into wide ones (``list_key`` as two
  words of 128 bits, against eight of 32 in the RTL), pulled the CORDIC shift
  step into a clocked angle table and recoded three state machines one-hot,
  so flops paired by name with the wrong bits. Equivalence of the synthesized
  and final netlists and the gate-level bench pass. Fixed in ``3facede`` for
  the next run.
- Output hold: the first ``flow.sdc`` (``15fdf5c``) replaced func.sdc's
  minimum port delays instead of adding to them. That dropped the spine
  clock's maximum delays from the flow, and the outputs' +20 ps minimum
  external delay made their hold 20 ps easier rather than harder. Fixed in
  ``9e3c9f8``: each margin is added with ``-add_delay`` as -20 ps.
- Setup: 58 write-data pins of the accumulator RAMs, met by 0.04 ps on
  global-route parasitics, miss by up to 12.9 ps after extraction.
- Clock sink slew: five leaf nets, each with few sinks spread wide.

The ECO
-------

``flow/scripts/eco.tcl`` ran on this layout's final database with its SPEF
(commit ``ef9ae83``; ``flow.sdc`` of ``9e3c9f8``), at 6 threads, and wrote the
variant ``eco``:

.. code-block:: text

   ECO: 5 clock nets with a sink slew over 65 ps at the slow corner
   ECO:   clknet_leaf_25_engine_clk: 137.6 ps
   ECO:   clknet_leaf_12_engine_clk: 133.2 ps
   ...
   setup repair   final | 0 | 39 | 0 | 0 | 1 | +0.0% | 5.879 | ... u_detector.u_acc0.u_ram/wdata_in[16]
   hold repair    [INFO RSZ-0046] Found 875 endpoints with hold violations.
                  final | 0 | 825 | 0 | +0.5% | -30.256 | -832.638 | m_axis_rpt_tdata[18]
   ECO: 872 cells new or moved, 10849 beside them, 17746 nets routed again

The first trial of the ECO, on run 2's final database, stopped in detailed
routing with DRT-1231 on a scan enable pin beside a new hold buffer; the
nets of the cells beside new ones are now routed again as well, and the
router passed that point here.

The router stopped again in its third iteration with DRT-1231, on
``u_doppler.value[1][49]_reg/D``; the script removed that cell's wires and
started detailed routing again, from the unrouted state (17,771 violations
after its first pass). In that second attempt the process was killed by the
kernel for memory (make's Error 137), while run 6's detailed routing ran
beside it: each router held about 24 GB of the machine's 47. No figure of the
ECO exists. Two things follow for the script: an ECO's detailed routing needs
the machine to itself, and a retry after DRT-1231 costs a whole incremental
route (about 45 minutes here), so the cells beside new ones need a wider
margin than 1 um, or the pin's access has to be checked before routing.
