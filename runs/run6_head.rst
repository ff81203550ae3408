Run 6: the head's flow to GDS and sign-off
==========================================

Run 6 is ``make signoff`` of commit ``eea3f78`` from an empty build folder at
8 threads: the synthesis that keeps the RTL's register names (``3facede``),
``constraints/flow.sdc`` with the ports' hold margin added as intended
(``9e3c9f8``) and run 4's clock tree. Its make chain was stopped by mistake
during detailed routing. The router finished alone (0 violations), and fill,
the final report and the GDS were run by hand with the flow's own steps
(``do-5_3_fillcell`` to ``do-gds``), so ``make eco`` was not applied. The flow
took 96.3 minutes, 62.4 of them detailed routing.

.. code-block:: text

   tree, repair           [INFO RSZ-0032] Inserted 212 hold buffers.   (hold -30.2 ps at u_doppler.m0_valid_reg/SI)
   global route           Total  4044635  528128  13.06%  0 / 0 / 0
   global route, repair   final | 61 | 172 | 7 | 1 | 5 | -0.0% | 0.211 | ... m_axis_rpt_tdata[...]
                          [INFO RSZ-0032] Inserted 1507 hold buffers.   (hold -0.051 ps)
   detailed route         [INFO DRT-0199]   Number of violations = 0.

The whole ``signoff run`` (``-j 10 --record``, 15 minutes) passed every check
apart from two, beside the two pending rows of run 4 (rtl, record) under
which nothing failed any more:

.. code-block:: text

   OPEN  slack   hold/func/FF: -0.00927 ns, u_transform.butterfly_out[1][20]_reg/QN to u_transform.u_bank3.u_ram/wdata_in[52]; 46 of 19706 endpoints miss
                 output_hold/func/FF: -0.005321 ns, u_core_reset_sync.data_out_reg/QN to m_axis_rpt_tvalid; 1 of 101 endpoints miss
   OPEN  clocks  slew/func/TT: 121.32 ps (at most 60), u_transform.bank_write_frame[3][0]_reg/CLK; 14 of 9173 pins over

Setup is met at every corner (+8.0 ps at SS). The register pairing (rtl)
passes on this netlist, and only one output misses hold, against 67 in run 4.
The hold misses at the RAMs' write-data pins were met within the flow's
10 ps margin on global-route parasitics and lost after extraction.

Our own checks on the final layout (``runs/reports/run6_final_*.txt``): clock
insertion at SS 309.9 to 386.8 ps (not met, skew 76.9 ps), at FF 191.9 to
249.9 ps (skew 58.0 ps), on the flow's extracted SPEF; SLVT 0.78% of 68,505
standard cells; utilization 45.83% at the floorplan and 51.86% final; the
scan shift simulation passes through all 17 chains of the final netlist.

ECO on run 6
------------

``make eco`` of ``7b5a263`` on run 6's final database (8 threads) split the
six clock leaf nets with a sink slew over 65 ps at SS and repaired hold with
the flow's 10 ps margin:

.. code-block:: text

   ECO: 6 clock nets split
   [INFO RSZ-0032] Inserted 559 hold buffers.      (-35.7 -> -19.1 ps at m_axis_rpt_tvalid, margins included)
   ECO: 586 cells new or moved, 7045 beside them, 11589 nets routed again
   [ERROR DRT-1231] Pin u_report.entries\[15\]\[30\]_reg/D does not have access point
   [INFO DRT-0199]   Number of violations = 6830.    (iterations 4 to 64)
   [INFO DRT-0198] Complete detail routing.

The router stopped after 90% of its first iteration (15 minutes). The retry
destroyed only that cell's nets, so the first run's partial wires stayed,
and their 6,830 violations (shorts and spacing on M2 and M3) stood through
all 64 iterations, after which the router reported the routing complete.
The result was not used, and the final report and GDS of the variant were
stopped.

Fix (``e2245bd``): before the router runs again, every net that the ECO
routes loses its wires once more; a routing report with any violation stops
the ECO (it counts 6,830 on this report and none on run 6's own); the hold
margin is 5 ps, since the worst output read within 0.4 ps of sign-off on the
extracted parasitics (-35.7 ps less the 30 ps of margins here, -5.3 ps at
sign-off).
