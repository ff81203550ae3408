Clock tree trial
================

``make cts NUM_CORES=8`` was run on the placed database of the trial
placement (RTL of ``de43411``, ``flow/scripts/cts_post.tcl`` of the commit
that adds this record) to see the tree before the first full pass. The tree
builder built the whole tree, and all 16 macro clock pins were moved onto the
register tree. The stage took 11 minutes. The flow's report:

.. code-block:: text

   cts final report_wns   wns max -487.01
   cts final report_tns   tns max -27703.90
   Clock clk
    611.12 source latency u_sequencer.engine_clock_enable_reg/CLK ^
   -156.29 target latency u_engine_clock_gate.u_icg/CLK ^
    28.00 clock uncertainty
   --------------
   482.83 setup skew

The tree is far from the requirement of 350 ps insertion delay and 80 ps
skew. The worst pair shows the cause: the clock pin of the engine clock gate,
which feeds the transform, detector, Doppler estimator and six register
files, is reached in 156 ps near the root, while the ordinary registers sit
611 ps deep, so the enable register that drives the gate launches 455 ps
after the gate samples it. The tree builder balances the gate's clock pin as
a sink, not the registers behind it. A second run of the same stage in
another build gave insertion delays from 87 to 620 ps and -94.8 ps of hold at
FF after 199 hold buffers.

For the first full pass the tree has to be balanced through the gates: the
engine gate's subtree and the free registers must reach the same depth, and
the 611 ps of the free registers must come down below 350 ps (larger
buffers, clock wires on M5 and a shallower fan-out). Nothing here is signed
off; the figures only direct that work.
