Clock tree: one level of gating and our own balance
=====================================================

The clock tree trial (``cts_trial.rst``) reached the flops in up to 611 ps.
Tracing the latest pins showed two causes. First, synthesis had put 80 of
its clock gates behind the engine clock gate, so 5,913 of the 9,196 flops sat
two gates and two subtrees deep:

.. code-block:: text

   flop depth 0: 488
   flop depth 1: 2795
   flop depth 2: 5913

Second, the tree builder balanced the branches by delay buffers ahead of the
gates and in the trunk of the ungated registers (17 in a row on one path),
from a model that misjudged the gated subtrees:

.. code-block:: text

   clkbuf_regs_0_clk/Y     BUFx16f   419.5
   delaybuf_104_clk/Y      BUFx16f   399.0
   ...
   delaybuf_88_clk/Y       BUFx16f    69.9

Fixes, in the flow:

- ``clock_gate_flatten.tcl`` (after the floorplan) moves every gate that hangs
  on another gate's output onto that gate's clock and gives it the AND of both
  enables. The latches of both gates are transparent while the clock is low, so
  the gated clock is the same in every cycle. 82 gates were moved.
- ``clock_balance.tcl`` (after the tree) removes the tree builder's delay
  buffers, sets the target to the latest clock gate's mean flop arrival, and
  pads every gate whose flops are at least 30 ps early with a buffer in front
  of its clock pin, round by round. Then it does the same in front of the flop
  and macro pins of every early leaf net. In run 2 it took out 53 delay
  buffers and put in 647 pads.

Both were tried first on the trial placement (the gates moved before the tree
instead of after the floorplan), then run in full as run 2 (commit
``ee1dce6``, placement and tree at 6 threads). The table gives the insertion
delay over every flop and macro clock pin of ``clk`` from ``make clock-report``,
on late arrivals (with the 5% derate), with parasitics estimated from
placement.

.. list-table::
   :header-rows: 1

   * - Tree
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
     - Hold buffers
   * - trial, two gate levels
     - 618.3
     - 130.9
     - not read
     - not read
     - 199 (hold still -94.8 ps)
   * - one gate level, the tree builder's balance
     - 453.8
     - 155.3
     - 310.1
     - 128.8
     - 4,235
   * - run 2, one gate level and ``clock_balance.tcl``
     - 430.2
     - 71.6
     - 273.4
     - 57.2
     - 399

Skew is now within 80 ps at both corners and the hold repair needs a tenth of
the buffers. The insertion delay at SS still misses 350 ps. The latest pins are
the register-file clock pins behind the engine gate (430 ps), and the target
itself (392 ps, the engine gate's flops) is set by the tree below that gate:
the tree builder clusters the gates with far sinks (its macro clustering
diameter is 168 um), so the engine gate's clock pin is reached through a leaf
40 um away, and its 1,047 flops spread from x = 8 to 190 um behind five
buffer levels with unbuffered leaf wires of up to 96 um (70 ps in one stage).
A smaller macro clustering size made the tree builder crash (signal 11 in
``dbTable<_dbNet>::create``). What is left open: the clock pin of each gate
taken from an early tree level near it, and the engine gate's subtree built
shallower. The ring clock tree is 145 ps at SS and 89 ps at FF, with skew
of 21 ps and 10 ps.
