Clock tree: split gates and macro buffers (run 5, withdrawn)
=============================================================

Run 4's tree reached its flops and macros in 417.6 to 511.3 ps at SS (skew
93.7 ps) on global-route parasitics, against the specification's 350 ps and
80 ps. The latest pin, traced on ``5_1_grt.odb`` (late arrival, ps):

.. code-block:: text

    38.1  clkbuf_0_clk/A                  (106.0,  75.5)   75 um from the port
   124.1  clkbuf_1_0_0_clk/Y              ( 97.6,  99.8)   13 gate-tree leaves
   167.3  clkbuf_leaf_25_clk/A            (116.8,  48.7)   51 um south, 153 ps of slew
   222.2  u_engine_clock_gate.u_icg/CLK   (106.6,  72.5)   3 um from the root buffer
   262.8  u_engine_clock_gate.u_icg/GCLK
   401.7  clkbuf_3_6_0_engine_clk/Y       (147.0,  90.6)   four levels for 1,041 flops
   456.5  clkbuf_leaf_25_engine_clk/Y                      19 loads, two of them register-file pins
   511.3  u_detector.u_acc1.u_ram/wclk    (183.6,  64.5)   143 ps of slew

The tree builder clusters the 109 clock gates four to a cluster over up to
168 um, the engine gate drives one subtree five levels deep, and the register
files' clock pins (25 fF each) load a flop leaf. The balance target rose from
392 ps (run 2) to 439 ps mostly because the engine gate's clock pin came 31 ps
later on the new placement.

Change
------

Commit ``c50e794``:

- ``clock_gate_split.tcl`` (before the tree builder) halves the sinks of every
  gate with more than 64 at the median of the longer side, and gives each
  region a copy of the ICG with the same enable and scan enable, at the
  region's middle (109 gates on ``clk`` become 213);
- the tree builder clusters gates by 8 within 50 um;
- each macro gets a BUFx16f at its clock pins;
- the balance pads no group past its clock's latest sink before the balance.

Replays of the tree stage on run 4's placement (``3_place.odb``, placement
parasitics, ``make clock-reports``, timing repair on, with the first
``flow.sdc`` of ``15fdf5c``):

.. list-table::
   :header-rows: 1

   * - Tree
     - SS min to max (ps)
     - SS skew
     - FF min to max (ps)
     - FF skew
     - Hold buffers
   * - run 4's scripts
     - 407.6 to 508.2
     - 100.6
     - 250.5 to 331.8
     - 81.3
     - 2,460 (hold -24.3 ps left)
   * - engine gate in four, macro buffers
     - 342.9 to 387.9
     - 44.9
     - 206.0 to 247.7
     - 41.7
     - not run
   * - this change
     - 297.1 to 336.7
     - 39.5
     - 179.0 to 212.6
     - 33.6
     - 5,995 (hold met)

Every flop and macro clock pin stayed under 60 ps of slew at TT (53.3 ps at
most). Thirty leaf-buffer inputs on long level-2 nets were still over 60 ps,
up to 88.7 ps (51 with run 4's scripts, up to 193 ps). The report outputs kept
only +2.3 ps of setup at SS after their hold delay.

Run 5 and withdrawal
--------------------

Run 5 took this change through synthesis and placement of the next commits,
with the ports' hold margin now added as intended (``9e3c9f8``). Its tree
stage stopped:

.. code-block:: text

   Clock balance: target clk 365.2 ps, latest sink 376.6 ps
   [INFO RSZ-0046] Found 6196 endpoints with hold violations.
       final |  0 | 11650 | 0 | +5.6% | -50.697 | -934.052 | m_axis_rpt_tdata[22]
   [ERROR RSZ-0060] Max buffer count reached.

On the new netlist the target was 365.2 ps, not 336.7. The faster tree at FF
launches the report outputs about 120 ps before the spine clock, which
``func.sdc`` puts at 350 ps at FF as well as at SS, and the 20 ps port margin
and the flow's 10 ps come on top. The change was taken out again
(``eea3f78``). It returns once the spine's latency at FF is settled: a spine
balanced to 350 ps at SS, built like our own tree, arrives near 220 ps at FF,
and holding our outputs against 350 ps there costs about 130 ps of delay on
each of 101 outputs.

Not checked: global-route and extracted parasitics, equivalence with 104 more
clock gates, the scan simulation through the gate copies, and gate-enable
setup after routing (the engine enable drives 32 gates across the die).
