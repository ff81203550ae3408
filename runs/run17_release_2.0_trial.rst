Run 17: release 2.0 to global route, and the port hold margin
==============================================================

Run 17 took the release 2.0 flow (commit ``19bebf3``: THRESHOLD_MIN in the
RTL, every pin from ``flow/pins/release_1_1.txt``, 49 spare groups and the
345 to 355 ps spine window in ``flow.sdc``) from synthesis to global route
at 8 threads, in a copy of the working tree with a build folder of its own.
It was judged there, before detailed routing.

Synthesis gave a starting utilization of 46.11% in the fixed core (the
floorplan check allows 46 +- 0.5). ``pins.tcl`` placed the 273 signal pins
from the file at the floorplan, and the floorplan check found every box
equal. After global placement ``spare_cells.tcl`` created 49 groups of 17
cells, and the stitch put the spare flops into the 16 ``clk`` chains (568
or 569 flops each). On the placed database the spare report passed, with
the farthest control register 19.9 um from a group
(``u_detector.in_data[55]_reg``).

Two things failed on the way and were fixed before the stages ran again:
``set_clock_latency -source -early 345 -late 355`` is not OpenSTA's syntax
(two commands, one for each of ``-early`` and ``-late``), and the spare
script's procedures read variables of the hook's own procedure (ORFS sources
hooks inside a procedure, so they now share global variables).

Port hold margin
----------------

With the flow's port hold margin at 20 ps, the tree stage's hold repair
ended at -15.2 ps on ``m_axis_rpt_tvalid`` and the global route stage at
-6.9 ps, against a target of the late spine (355 ps), the 8 ps uncertainty,
the 20 ps margin and the flow's 10 ps hold margin. Timed after global
route, ``m_axis_rpt_tdata[18]`` arrived at 394.7 ps at FF, 31.7 ps after the
355 ps spine's hold edge, and missed setup against the early spine (345 ps)
at SS by 5.6 ps:

.. code-block:: text

   FF  u_report.m_axis_rpt_tdata[18]_reg/CLK 201.5, 15 hold buffers, arrival 394.7
   SS  u_report.m_axis_rpt_tdata[18]_reg/CLK 377.2, same path, arrival 793.6, required 788.0, slack -5.6

Each buffer of that chain adds about 10 ps at FF and 21 ps at SS, so
margin at FF costs twice as much at SS. The 20 ps margin dates from before
the ECO repaired hold on the extracted layout, so it went down to 10 ps
(``0b3774e``), and the tree and global route stages ran again from run
17's placement:

.. list-table::
   :header-rows: 1

   * - Stage, flow's own report
     - Port margin 20 ps
     - Port margin 10 ps
   * - Tree, setup WNS after repair
     - +0.038 ps
     - +0.038 ps
   * - Tree, hold WNS after repair
     - -15.2 ps (``m_axis_rpt_tvalid``)
     - +0.3 ps (``m_axis_rpt_tdata[32]``)
   * - Global route, overflow
     - 0 (13.44% usage)
     - 0
   * - Global route, setup WNS after repair
     - +0.002 ps
     - +0.030 ps
   * - Global route, hold WNS after repair
     - -6.9 ps (``m_axis_rpt_tvalid``)
     - +4.9 ps (``m_axis_rpt_tvalid``), 914 hold buffers

Timed after global route with the 10 ps margin, the report outputs still
read up to -12.0 ps of setup against a 345 ps spine at SS
(``m_axis_rpt_tdata[62]``), and ``m_axis_rpt_tready`` holds +17.7 ps of
setup against a 355 ps spine. Global route reads the outputs' setup
pessimistically: release 1.1's database read -7.9 ps at global route with
these constraints and +42.0 ps against a 350 ps spine at sign-off. It reads
hold at FF optimistically by as much. The report registers' clock came
23 ps earlier after extraction than global route estimated (209.6 against
186.5 ps for ``m_axis_rpt_tdata[63]_reg``), and the path 9 ps faster.

Output hold in the ECO
----------------------

On release 1.1's final database with its extracted SPEF and the new
``flow.sdc``, ``repair_timing -hold`` found 257 endpoints short of its 5 ps
margin and inserted no buffer in front of any report output (the worst,
``m_axis_rpt_tdata[63]``, stayed at -14.8 ps with +43.9 ps of setup). Step 2b
of the ECO (``0b3774e``) therefore inserts a BUFx2 between a short output and
its driver, one a round and at most four rounds, where setup keeps 25 ps of
room. On that database it added 45 buffers, and the worst output was left
at -9.0 ps against the flow's margin (+1.0 ps against a 355 ps spine at FF)
with every output's setup at least +9.2 ps against a 345 ps spine at SS.
The run 18 record gives what the step did on release 2.0's own layout.

Not run here: detailed route, the ECO and sign-off of this layout. Release
2.0's release run (run 18) does them from a clean checkout of ``0b3774e``.
