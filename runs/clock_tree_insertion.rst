Clock insertion delay: gates and macros from early tree nets
=============================================================

Run 2 balanced the tree to 71.6 ps of skew, but its latest clock pins sat at
430 ps at SS, against the specification's 350 ps. The clock tree stage was
replayed on run 2's placed database (``3_place.odb`` of commit ``ee1dce6``,
gates already flattened) with SS Liberty only, the flow's tree builder
arguments and ``cts_post.tcl`` without its timing repair. Every figure below
is late arrival (5% derate) with parasitics estimated from placement, from
``make clock-report``. The replay of the unchanged scripts gave run 2's
figures again (430.5 ps against 430.2).

Where the time went
-------------------

The latest pin was a register file of the transform. Traced stage by stage
(arrival at each pin, ps):

.. code-block:: text

    39.0  clkbuf_0_clk/A                 ( 105.9,  75.9)   port at mid-south
    82.7  clkbuf_1_0_0_clk/A             (  98.8,  99.9)
   140.6  clkbuf_leaf_26_clk/A           (  97.1,  54.3)   gate tree leaf, 46 um back south
   183.0  u_engine_clock_gate.u_icg/CLK  ( 108.9,  66.7)
   210.8  clkbuf_0_engine_clk/A          ( 110.1,  66.7)
   ...    three H-tree levels, 30 to 35 ps each
   354.3  clkbuf_leaf_15_engine_clk/A    ( 138.3, 127.7)   16 loads, two of them macro pins
   430.2  u_transform.u_bank0.u_ram/wclk

Three things add up here. The tree builder puts all 110 clock gates on one
gate tree and clusters them over up to 168 um, so a gate next to the root
buffer sees its clock 140 ps after it. The macro clock pins (25 fF each, about
fifty flops' worth) sit on flop leaves, which made the last stage 76 ps. The
balance target is the latest gate's mean flop arrival, so every free flop is
padded up to the engine gate's subtree.

Changes
-------

``clock_taps.tcl`` runs inside ``clock_balance.tcl`` once the tree builder's
delay buffers are out, and before the target is set:

- every clock gate is sized from ICGx1 to ICGx4 (ICG* is kept from the
  resizer, so the resizer never does it);
- the gates, the one with the latest flops first, move their CLK pin to the
  tree net of the same source that reaches them first, counted as the arrival
  at a pin of that net plus 1 ps per um to the gate, within 60 um; a net
  takes at most two such gates;
- each macro gets a BUFx12f at its clock pins, fed the same way from the
  tree of its own source (the engine gate or the clock port);
- tree buffers left without loads are removed.

``clock_balance.tcl`` no longer pads a group whose latest sink would then
pass the latest sink of its clock. The engine gate's flops spread widely,
and padding that gate by its mean had made its last flops the latest of the
die (370 ps).

Results
-------

.. list-table::
   :header-rows: 1

   * - Replay
     - SS min (ps)
     - SS max (ps)
     - SS skew (ps)
     - FF min (ps)
     - FF max (ps)
     - FF skew (ps)
     - Pad buffers
   * - run 2 scripts
     - 361.5
     - 430.5
     - 69.0
     - 216.2
     - 273.8
     - 57.5
     - 646
   * - gate and macro taps, 6 gates a net
     - 334.6
     - 382.1
     - 47.5
     - 199.6
     - 250.6
     - 51.1
     - 433
   * - taps, 3 gates a net
     - 315.7
     - 370.1
     - 54.4
     - 189.4
     - 241.9
     - 52.4
     - 411
   * - taps, 2 gates a net
     - 311.0
     - 369.9
     - 59.0
     - 185.5
     - 239.3
     - 53.7
     - 366
   * - taps, 2 gates a net, padding capped (this change)
     - 308.3
     - 345.1
     - 36.8
     - 187.0
     - 235.0
     - 48.0
     - 515

Fewer gates on one tree net helped because the taps load the upper levels of
the register tree (one level-2 net had 16 loads), and every flop below them
slows down with it.

Setup before timing repair (SS, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Replay
     - WNS (ps)
     - TNS (ps)
     - Worst gate enable (ps)
   * - run 2 scripts
     - -61.0
     - -2,799
     - -18.4
   * - this change
     - -50.3
     - -3,582
     - -25.8

What did not help
-----------------

- Chains of BUFx16f from the root buffer to each group of late gates, one
  every 35 or 60 um: each hop took 28 to 31 ps, but 26 chains on the root net
  cost 61 to 72 ps there, and chains that shared buffers ended in nets of up
  to 15 loads, with the east gates later than before (300 ps at CLK).
- Removing the single buffer that the tree builder puts behind every gate
  (the ICGx4 drives the next level): 393.8 ps at SS against 382.1.
- Moving a gate to the middle of its loads: 14 gates moved, and the latest
  gate mean rose from 370 to 377 ps.
- ``-sink_clustering_size 30 -sink_clustering_max_diameter 60``: the balance
  target rose to 407 ps, against 370 ps with the default clustering and the
  same steps after the tree.

Open
----

At SS the tree now passes the specification's 350 ps with 5 ps to spare, and
the 330 ps aimed at to leave room for routing is not reached. The latest pins
are now the report entry registers in the north-east corner:

.. code-block:: text

    39.3  clkbuf_regs_0_clk/A            ( 100.8,  76.4)
   116.6  clkbuf_2_2_0_clk_regs/A        ( 105.9, 101.2)
   194.2  clkpad_gate_2_20/A             ( 175.9, 139.6)   70 um from the level-2 net
   247.8  _87505_/CLK                    ( 174.9, 139.3)
   311.1  clkbuf_3_5_0__45795_/A         ( 195.4, 138.5)
   345.1  u_report.entries[0][26]_reg/CLK

and next to them the engine gate's flops (339.4 ps, with the gate's CLK at
85 ps and five buffer levels below it). The next steps are a buffered feed
from the register tree into that corner, and clones of the engine gate by
region (same ENA and SE on every clone), each driving one second-level
branch, which takes two levels out of the engine path.

Setup before repair has a better WNS but 783 ps more TNS than run 2's
scripts, and the worst gate enable is 7 ps worse, because several gates now
take their clock from earlier tree nets. The flow's timing repair runs after
the balance and was left out here, so whether this costs anything after
repair is not yet known. The worst slew at a clock tree pin rose from 178 to
192 ps at SS (clkbuf_leaf_12_clk/A), under the library's 320 ps. These are
replays at SS Liberty alone, before timing repair, hold repair and routing.
The tree must be measured again in a full run with both corners loaded, and
the hold buffer count read there.

Full run and withdrawal
-----------------------

The change (``clock_taps.tcl``, commit ``e6260d8``, with ``dc3566b`` for a
Liberty lookup that failed with both corners loaded) was run in full from run
2's placement as run 3. The tree stage gave:

.. code-block:: text

   Clock balance: target clk 341.7 ps, latest sink 345.0 ps
   [INFO RSZ-0046] Found 5926 endpoints with hold violations.
       0 |  0 |     0 | 0 | +0.0% | -122.968 | -57146.160 | m_axis_rpt_tdata[27]
   final |  0 | 11522 | 0 | +5.5% |  -33.580 |   -377.576 | m_axis_rpt_tvalid
   [INFO RSZ-0032] Inserted 11522 hold buffers.

Run 2 needed 399 hold buffers at the same stage and closed hold there. The
faster tree launches the report outputs about 30 ps earlier at FF, and the
report outputs are held against the neighbours' spine clock, which the SDC
puts at 350 ps at FF as well as at SS. Those outputs then needed over 120 ps
of hold delay each, which the repair built from chains of buffers and still
missed by 34 ps. A review of the change also found three clock gates tapped
straight onto level-1 tree nets with 116 to 182 ps of slew at their clock
pins at TT, against the 60 ps that sign-off allows on ASAP7, and a gate
enable that misses setup by 25.8 ps before repair (design review, C1 and C3).

Run 3 was stopped after the tree stage and the change was taken out of the
flow, so the first full pass stands on run 2's tree. Before the taps come
back, the spine clock's latency at FF has to be settled (the neighbours' tree
is faster at FF too), each tapped gate needs a buffer of its own, and the
gate enables need their setup margin checked after repair.
