Bradano-PRACH integration notes
===============================

To the payload processor, ``prach`` is a hard macro of 213.408 x 155.52 um
that is placed eight times, once for each beam-hopping group. Each instance
takes its occasions from the extractor that abuts its west edge and sends
its reports east to the MAC interface. Each instance also sits on the
configuration ring, whose ports are on the east edge as well. The core clock
``clk`` (941 ps) comes from the neighbours' balanced spine and enters at the
middle of the south edge. The ring clock ``ring_clk`` (20 ns) is asynchronous
to it. Signals stay on M1 to M7 inside the block. The top supplies VDD and
VSS on M9, at the block's M9 straps, and routes nothing else over the block.

The ports and their function are in the Bradano-PRACH interface, and the
design behind them is in the Bradano-PRACH specification. These notes give
what the top needs to place, connect, time and supply the instances. Every
figure names the run that gave it. The current release is 2.0.1 (layout
of commit ``1901414``, run 29), release 2.0's function and pins with the
clock pin narrowed to the kit's rules and the layout clear of gaps at short
edges on M2 and M3; section Release 2.0.1 gives what it changes and its
figures. Release 2.0 (layout of commit ``922e532``, run 23) keeps release
1.1's outline and every pin (``flow/pins/release_1_1.txt``), registers every
ingest and report output at the pin and adds spare cells; section Release
2.0 gives what it changes and its figures, and its spare cells are described
in section Spare cells.
Release 1.1 (commit ``728c1a1``, run 16) is an ECO on release 1.0.1, and
section Release 1.1 gives what it changes. Release 1.0.1 (commit ``d86643a``, run 12, run record *Run
12: release 1.0.1*) was signed off with ``SIGNOFF PASS prach``. Its layout repeats that of release 1.0 (commit
``4046ebb``, run 9), which repeats run 8's, the first that was signed off,
so figures of the layout are given from run 9 and hold for run 12 too.
Figures of the views come from run 12, and those of the checks added after
the release from run 13 (run record *Run 13*), on run 12's layout.

Release 2.0.1
-------------

Release 2.0.1 (layout of commit ``1901414``, run 29, run record *Runs 25
to 29: release 2.0.1, the kit's rules over the whole die*) was signed off
with ``SIGNOFF PASS prach: 28 passed``; ``signoff run --release`` was not
run on it. It is release 2.0's RTL, outline, supply straps and pin
positions, built again from RTL to GDS, and replaces release 2.0,
whose layout breaks two of the kit's rules that the sign-off run does not
show. For the top it changes:

- The clock pin is 0.024 um wide on M5 (was 0.048 um, which the kit's rule
  M5.W.3 forbids), on the same track at x = 106.716 um and as deep as
  before, 0.192 um (section Pins below). A top that reaches ``clk`` with a
  0.048 um wire must narrow it at the pin or land beside it on the same
  track.
- Routed M3 keeps 25 nm from the M3 pieces of the block's via stacks
  between M2 and M5 (the kit's rule M3.S.2); this lies inside the block
  and asks nothing of the top.

The flow's deck run on the whole die (``make drc-full``) still marks, inside
the block, M1.S.6 at 167 places and M1.S.4-5 at one, and V6.M7.AUX.2 and
V7.M8.AUX.2 in the via masters of the block's M7 and M8 straps; the gaps at
short edges on M1 are measured and not judged (README, open items). A top
that runs the kit's deck over the whole chip will see them.

The views are those that ``make signoff`` writes from the final database,
with the files and steps of section Views. The table gives the figures that
the top uses, from run 29:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (run 23)
     - Release 2.0.1 (run 29)
   * - Setup at SS, worst (sign-off)
     - +3.2 ps, ``u_report.m_axis_rpt_tdata[9]_reg`` to ``m_axis_rpt_tdata[9]``
     - +2.8 ps, ``u_report.m_axis_rpt_tdata[21]_reg`` to
       ``m_axis_rpt_tdata[21]``
   * - Hold at FF, worst (sign-off)
     - +1.7 ps, ``u_ingest.tlast_q_reg`` to a scan input
     - +0.48 ps, ``u_ingest.word_data[1][65]_reg`` to
       ``u_ingest.word_data[1][64]_reg/SI``
   * - Hold of the report outputs at FF (sign-off)
     - +16.4 ps, ``m_axis_rpt_tdata[3]``
     - +16.2 ps, ``m_axis_rpt_tdata[38]``
   * - ``clk`` late arrival at SS, skew
     - 291.1 to 348.6 ps, 57.5 ps
     - 299.2 to 349.0 ps, 49.8 ps
   * - ``clk`` late arrival at FF, skew
     - 187.3 to 229.3 ps, 42.0 ps
     - 186.0 to 229.4 ps, 43.4 ps
   * - ``ring_clk`` late arrival at SS, skew
     - 112.3 to 136.9 ps, 24.6 ps
     - 112.1 to 136.8 ps, 24.7 ps
   * - ``ring_clk`` late arrival at FF, skew
     - 66.7 to 79.2 ps, 12.5 ps
     - 66.6 to 79.3 ps, 12.6 ps
   * - Clock sinks
     - 9,108 ``clk`` flops and 16 macro pins, 147 ``ring_clk`` flops
     - the same
   * - Spine window at SS
     - 329.3 to 359.5 ps
     - 328.8 to 363.1 ps (setup of ``m_axis_rpt_tdata[21]`` and of
       ``m_axis_rpt_tready``)
   * - Spine window at FF
     - 158.2 to 366.3 ps
     - 158.8 to 366.1 ps (hold of ``occ_strobe`` and of
       ``m_axis_rpt_tdata[38]``)
   * - Power at TT, ``workload``
     - 83.95 mW
     - 83.93 mW
   * - Static IR drop, worst rail
     - 1.63% (VSS; VDD 1.58%)
     - 1.63% (VSS; VDD 1.58%)
   * - Views check
     - 87 of 87 items
     - 87 of 87 items

The spine windows cover 345 to 355 ps at both corners; they are in
``runs/reports/run29_spine_window_slow.txt`` and ``_fast.txt``.

Release 2.0
-----------

Release 2.0 (layout of commit ``922e532``, run 23, run record *Run 23:
release 2.0 signed off*) was signed off with ``SIGNOFF PASS prach: 28
passed``, and ``signoff run --release`` passed on the same database. It
builds release 1.1's function from RTL to GDS again, so every cell and
wire is new, but the outline, every pin and its position
(``flow/pins/release_1_1.txt``, checked by ``make lef-pins`` on the views)
and the supply straps are release 1.1's, so a top floorplanned for release
1.1 takes release 2.0 in the same place. For the top it changes:

- Every ingest, report and ring output is the output of one register
  through buffers and inverters only (``make port-registers``, 84 of 84
  outputs on the final netlist). ``s_axis_ing_tready`` and
  ``m_axis_rpt_tvalid`` no longer pass through a gate on the core reset,
  so their clock-to-output delay is that of the other outputs.
- The core reset's edges at the ports, given in section Resets below:
  the ingest and report output registers clear one edge before the other
  ``clk`` registers.
- 49 groups of spare cells for metal-only changes (section Spare cells).
- The flow times the ports against a spine anywhere from 345 to 355 ps,
  and the spine window covers that range at both corners.

The hand-off views of release 2.0 are those that ``make signoff`` writes
into ``build/views`` from the ECO variant's final database
(``build/flow-run/results/asap7/prach/eco/6_final.odb``), with the files
and steps of section Views. The table gives the figures that the top uses,
from run 23; sections below that give release 1.0.1's figures are not
repeated for release 2.0 unless this table gives its own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 16)
     - Release 2.0 (run 23)
   * - Setup at SS, worst (sign-off)
     - +0.02 ps, ``m_axis_rpt_tready`` to ``u_report.count[4]``
     - +3.2 ps, ``u_report.m_axis_rpt_tdata[9]_reg`` to ``m_axis_rpt_tdata[9]``
   * - Hold at FF, worst (sign-off)
     - +2.3 ps, ``peak_root[0]`` to ``list_root[0]``
     - +1.7 ps, ``u_ingest.tlast_q_reg`` to a scan input
   * - Hold of the report outputs at FF (sign-off)
     - +2.5 ps
     - +16.4 ps, ``m_axis_rpt_tdata[3]``
   * - ``clk`` late arrival at SS, skew
     - 301.0 to 349.5 ps, 48.5 ps
     - 291.1 to 348.6 ps, 57.5 ps
   * - ``clk`` late arrival at FF, skew
     - 186.7 to 226.3 ps, 39.5 ps
     - 187.3 to 229.3 ps, 42.0 ps
   * - ``ring_clk`` late arrival at SS, skew
     - 136.5 to 158.8 ps, 22.4 ps
     - 112.3 to 136.9 ps, 24.6 ps
   * - ``ring_clk`` late arrival at FF, skew
     - 83.4 to 93.7 ps, 10.3 ps
     - 66.7 to 79.2 ps, 12.5 ps
   * - Clock sinks
     - 9,058 ``clk`` flops and 16 macro pins, 147 ``ring_clk`` flops
     - 9,108 ``clk`` flops (49 spare flops among them) and 16 macro pins,
       147 ``ring_clk`` flops
   * - Spine window at SS
     - 308.0 to 350.0 ps
     - 329.3 to 359.5 ps (setup of ``m_axis_rpt_tdata[9]`` and of
       ``m_axis_rpt_tready``)
   * - Spine window at FF
     - 149.8 to 352.5 ps
     - 158.2 to 366.3 ps (hold of ``s_axis_ing_tdata[64]`` and of
       ``m_axis_rpt_tdata[3]``)
   * - Power at TT, ``workload``
     - 84.11 mW
     - 83.95 mW
   * - Static IR drop, worst rail
     - 1.63%
     - 1.63% (VSS; VDD 1.58%)
   * - Views check
     - 87 of 87 items
     - 87 of 87 items

With release 2.0 the top may deliver the spine at SS anywhere from 345 to
355 ps, where release 1.1 required it no later than 350 ps; the windows
are in ``runs/reports/run23_spine_window_slow.txt`` and ``_fast.txt``.

Release 1.1
-----------

Release 1.1 (commit ``728c1a1``, run 16, run record *Run 16: release 1.1*)
is release 1.0.1 with the ring register THRESHOLD_MIN added by an ECO on its
final database, signed off with ``SIGNOFF PASS prach_eco``. The outline, the
pins and their order, the supply straps and the placement of every cell of
release 1.0.1 are unchanged (the ``[frozen]`` table of the release 1.1
sign-off), so a top floorplanned for release 1.0.1 takes release 1.1 as it
is. The new register is in Configuration ring below.

The hand-off views of release 1.1 are those that ``make signoff`` writes
into ``build/views_1_1`` from the ECO's final database
(``build/flow-run/results/asap7/prach/threshold_min/6_final.odb``), with the
same files and the same steps as in Views below. The ECO rerouted every
signal and clock net of the block from kept guides, so the figures that rest
on wiring change slightly. The table gives those that the top uses, for
both releases, from the same run 16 (release 1.0.1's database is built
again in that run and repeats run 12). Elsewhere these notes give release
1.0.1's figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - Setup at SS, worst (sign-off)
     - +2.5 ps
     - +0.02 ps, ``m_axis_rpt_tready`` to ``u_report.count[4]``
   * - Hold at FF, worst (sign-off)
     - +0.2 ps, a report output
     - +2.3 ps, ``peak_root[0]`` to ``list_root[0]``
   * - Hold of the report outputs at FF (sign-off)
     - +0.2 ps
     - +2.5 ps
   * - ``clk`` late arrival at SS, skew
     - 301.3 to 346.3 ps, 45.0 ps
     - 301.0 to 349.5 ps, 48.5 ps
   * - ``clk`` late arrival at FF, skew
     - 186.9 to 224.0 ps, 37.1 ps
     - 186.7 to 226.3 ps, 39.5 ps
   * - ``ring_clk`` late arrival at SS, skew
     - 134.6 to 156.5 ps, 21.9 ps
     - 136.5 to 158.8 ps, 22.4 ps
   * - ``ring_clk`` late arrival at FF, skew
     - 82.3 to 92.4 ps, 10.1 ps
     - 83.4 to 93.7 ps, 10.3 ps
   * - Clock sinks
     - 9,034 ``clk`` flops and 16 macro pins, 139 ``ring_clk`` flops
     - 9,058 ``clk`` flops and 16 macro pins, 147 ``ring_clk`` flops
   * - Spine window at SS
     - 305.8 to 354.3 ps
     - 308.0 to 350.0 ps
   * - Spine window at FF
     - 149.1 to 350.2 ps
     - 149.8 to 352.5 ps
   * - Power at TT, ``workload``
     - 84.09 mW
     - 84.11 mW
   * - Static IR drop, worst rail
     - 1.63%
     - 1.63%
   * - Views check
     - 87 of 87 items
     - 87 of 87 items

The spine window at SS now ends at 350.0 ps, the latency that the
specification gives the spine, where it ended at 354.3 ps. The binding port
is still ``m_axis_rpt_tready``, whose setup at SS is +0.02 ps with the spine
at 350 ps (+2.5 ps in release 1.0.1). The top must
therefore deliver the spine at SS no later than 350 ps. At FF the window
widens to 352.5 ps, so the report outputs hold +2.5 ps with the spine at
350 ps, where they held +0.2 ps.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the final
database of the ECO variant
(``build/flow-run/results/asap7/prach/eco/6_final.odb``). Each step after the
GDS copy opens its own OpenROAD session and loads only what it needs.

.. list-table::
   :header-rows: 1
   :widths: 18 20 16 46

   * - View
     - File
     - Corner or mode
     - Source and how it is written
   * - GDS
     - ``prach.gds``
     - none
     - copy of the flow's ``6_final.gds``, which the GDS step writes again
       after ``make eco-vt`` from the same database, with the kit's cell
       layouts merged in
   * - LEF abstract
     - ``prach.lef``
     - none
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database,
       so every used layer is blocked over the whole outline
   * - Liberty
     - ``prach_slow.lib``
     - SS (0.63 V, 100 C), mode ``func``
     - characterized on the final layout in a session with only the SS
       Liberty and the macros' typical views, the SS SPEF below and
       ``func.sdc`` (see Timing views below); clock-to-output at the latest
       arrival
   * - Liberty
     - ``prach_fast.lib``
     - FF (0.77 V, 0 C), mode ``func``
     - the same with only the FF Liberty and the FF SPEF
   * - Liberty for hold
     - ``prach_slow_min.lib``, ``prach_fast_min.lib``
     - SS and FF, mode ``func``
     - written in the same session as the corner's model, with
       clock-to-output at the earliest arrival and the smallest pin
       capacitance. Read them with ``read_liberty -min`` and the models
       above with ``-max``
   * - Netlist
     - ``prach.v``
     - none
     - ``write_verilog`` without supply pins and without tap, fill and
       endcap cells, for timing and simulation
   * - Netlist with supplies
     - ``prach_pg.v``
     - none
     - ``write_verilog -include_pwr_gnd`` with every cell, for LVS
   * - SPEF
     - ``prach_slow.spef``
     - SS
     - ``extract_parasitics`` with the kit's OpenRCX rules in the SS session
   * - SPEF
     - ``prach_fast.spef``
     - FF
     - the same in the FF session
   * - SDC
     - ``prach_func.sdc``
     - mode ``func``
     - ``write_sdc`` after ``constraints/func.sdc`` is read on the final
       database with both corners and both SPEF files loaded
   * - SDC
     - ``prach_shift.sdc``
     - mode ``shift``
     - the same from ``constraints/shift.sdc``

The kit has one set of extraction rules, so the two SPEF files hold the same
parasitics. Our SDC counts port budgets from the clock pin nearest the mean
arrival of its clock, and that pin is chosen on the layout. In the SDC views
it is therefore written out as a fixed ``-reference_pin``. In run 9 these
pins are ``u_doppler.earlier[23][29]_reg/CLK`` (``clk``) and
``u_ring.in_data[5]_reg/CLK`` (``ring_clk``) in ``func``, and
``u_ingest.tdata_q[123]_reg/CLK`` and ``u_ring.roots[48]_reg/CLK`` in
``shift``. The SDC step loads both corners, while sign-off and our reports
load one corner a session and choose that corner's own pin, for example
``u_transform.lane_sample[0][31]_reg/CLK`` for ``clk`` at SS. The clock
report lists both pins with the difference of their arrivals (``make
clock-final``). In run 13 the fixed pin of ``clk`` arrives 0.33 ps
earlier (early) and 0.30 ps later (late) than sign-off's at SS, 0.57 ps
earlier and 0.71 ps later at FF, and that of ``ring_clk`` within 0.6 ps. A
budget timed with the SDC views moves by those amounts against sign-off's.
The spine budgets of the ingest and report ports do not depend on these
pins. The views need no file from outside ``build/views`` and the kit.

The kit has no layout for the two SRAM macros, so ``prach.gds`` places the
ten macro instances as references to ``fakeram_256x128`` (4) and
``fakeregfile_64x64`` (6) but defines neither structure. The top's GDS merge
must supply them, or knowingly leave them empty as our flow does.

The SRAM macros also come with a typical timing view only (0.7 V, 25 C),
which timing derates by 10% at every corner. The following figures rest on
those views and are estimates:

- the setup and hold slack of every path that starts or ends at a macro pin
- the clock arrival at the 16 macro clock pins, whose pin load comes from
  the typical view
- the power, where the macros' share is 63.8 of 84.1 mW in run 9
- the static IR drop, because it is solved at that power

Every ingest and report port is registered at the pin, and
``m_axis_rpt_tready`` reaches only the enables of registers. No arc of the
Liberty models passes through a macro, so the typical-only views do not make
the port arcs estimates.

Timing views
~~~~~~~~~~~~

The Liberty models are characterized on the extracted layout, one corner a
session, with the clocks, case analysis, exceptions and derates of
``func.sdc``. Each clocked port is timed from time zero at its pin: the
setup and hold margin that a data edge at an input needs against the clock
edge at the clock pin, the latest and earliest clock-to-output of each
output, and the insertion delay of each clock. The tables run over a clock
pin slew of 20, 50 and 100 ps, a data pin slew of 5 to 80 ps and an output
load of 1 to 20 fF. The input pins carry the capacitance of the whole port
net, wire and gates.

An ideal ramp at a pin is not what a driver gives. Into the long wire of the
``clk`` pin, the SDC's ``BUFx4_ASAP7_75t_L`` puts the sinks about 14 ps
later at SS than a ramp of the same slew at the pin does. Each table is
therefore shifted by one figure. With that driver on every input and 5 fF
on every output, the same times are taken from the ports' sources, and the
shift makes a timer that computes the driver into the pin capacitance, as
for any Liberty pin, give exactly those times. Run 12's shifts lie between
-5.8 and +4.2 ps at SS and between -4.5 and +3.1 ps at FF. Away from that
driver and load the tables follow the ramp characterization.

The models carry the block's own on-chip variation (5% early and late on
cells and nets, 10% on the typical-only macros). The top must therefore put
a derate of 1.0 on the block instance and keep its own derates on its cells
and nets:

.. code-block:: tcl

   set_timing_derate -early -cell_delay -cell_check 1.0 [get_cells u_prach]
   set_timing_derate -late -cell_delay -cell_check 1.0 [get_cells u_prach]

The top's clock uncertainty applies at our pins, as it does at any register
of its own. The setup and hold views hold the same setup and hold
constraints and clock tree paths, and differ only in clock-to-output and
pin capacitance. ``rst_n``, ``ring_rst_n``, ``scan_en`` and ``scan_mode``
have pins without arcs: the resets enter two-flop synchronizers (see Resets)
and the scan controls are static in ``func``.

Outline and pins
----------------

The outline was fixed at RTL freeze (Bradano-PRACH specification, section
Floorplan) and is the same in every run since.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 213.408 x 155.52 um (33,189 um2), origin at the lower-left corner
   * - core
     - 209.088 x 151.2 um, from (2.16, 2.16) to (211.248, 153.36) um
   * - margin, die to core
     - 2.16 um on every side
   * - aspect ratio of the core
     - 1.38:1, long side east-west

Signal pins
~~~~~~~~~~~

The block has 273 signal pins, and each one is a single rectangle on the die
edge. In the table below, positions are pin centres in um from the die
origin: y on the west and east edges, x on the north and south edges. They
are read from the run 9 LEF abstract.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 8 22

   * - Ports
     - Edge
     - Layer
     - Pins
     - Range (um)
   * - ``s_axis_ing_tdata[127:0]``
     - west
     - M4
     - 77
     - y 44.652 to 147.084
   * - ``s_axis_ing_tdata[127:0]``
     - west
     - M6
     - 51
     - y 40.848 to 143.376
   * - ``s_axis_ing_tlast``, ``s_axis_ing_tvalid``, ``s_axis_ing_tready``,
       ``occ_strobe``
     - west
     - M4
     - 4
     - y 106.956, 107.340, 108.012, 110.892
   * - ``m_axis_rpt_tdata[63:0]``
     - east
     - M4
     - 31
     - y 127.116 to 146.412
   * - ``m_axis_rpt_tdata[63:0]``
     - east
     - M6
     - 33
     - y 134.160 to 143.120
   * - ``m_axis_rpt_tvalid``, ``m_axis_rpt_tready``, ``m_axis_rpt_tlast``
     - east
     - M4
     - 3
     - y 126.252, 126.732, 129.996
   * - ``ring_in_data[15:0]``
     - east
     - M4
     - 16
     - y 122.796 to 125.772
   * - ``ring_out_data[15:0]``
     - east
     - M4
     - 16
     - y 123.084 to 126.156
   * - ``ring_out_valid``, ``ring_in_valid``
     - east
     - M4
     - 2
     - y 125.868, 125.964
   * - ``ring_clk``
     - east
     - M4
     - 1
     - y 118.188
   * - ``ring_rst_n``
     - east
     - M6
     - 1
     - y 120.720
   * - ``clk``
     - south
     - M5
     - 1
     - x 106.716
   * - ``rst_n``
     - south
     - M5
     - 1
     - x 133.164
   * - ``scan_in[16:0]``
     - north
     - M5
     - 17
     - x 22.764 to 197.004
   * - ``scan_out[16:0]``
     - north
     - M5
     - 17
     - x 36.876 to 200.460
   * - ``scan_mode``, ``scan_en``
     - north
     - M5
     - 2
     - x 155.340, 210.540

By edge and layer:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Range (um)
     - Closest pitch (um)
     - Pin shape (um)
   * - west
     - M4
     - 81
     - y 44.652 to 147.084
     - 0.096
     - 0.084 x 0.024
   * - west
     - M6
     - 51
     - y 40.848 to 143.376
     - 0.128
     - 0.069 x 0.032
   * - east
     - M4
     - 69
     - y 118.188 to 146.412
     - 0.096
     - 0.084 x 0.024
   * - east
     - M6
     - 34
     - y 120.720 to 143.120
     - 0.128
     - 0.069 x 0.032
   * - north
     - M5
     - 36
     - x 22.764 to 210.540
     - 0.384
     - 0.024 x 0.084
   * - south
     - M5
     - 2
     - x 106.716 and 133.164
     - 26.448
     - 0.024 x 0.192 (``clk``), 0.024 x 0.084 (``rst_n``)

The clock pin lies on the M5 track nearest the middle of the south edge,
which is at x = 106.704 um. It is one M5 width wide, since the kit's rule
M5.W.3 allows no even multiple of that width, and four M5 pitches deep.
The pin sides follow the statement of work (section Technical
requirements) for an instance placed in R0. The west edge carries 132 pins
within 106 um and the east edge 103 pins within 28 um, so the top needs open
M4 and M6 tracks to reach them at those edges.

Supply pins
~~~~~~~~~~~

The supply pins are the block's own M9 straps, nine for each net, 1.6 um
wide and on a 24 um pitch. M9 runs north-south.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - x of the strap's west side (um)
     - y extent (um)
   * - ``VDD``
     - M9
     - 9
     - 8.56 + 24 k, k = 0 to 8 (8.56 to 200.56)
     - 2.151 to 154.160
   * - ``VSS``
     - M9
     - 9
     - 5.36 + 24 k, k = 0 to 8 (5.36 to 197.36)
     - 2.151 to 153.369

The straps end short of the die edge. The top reaches them from the layer
above or with M9 straps of its own laid over the pins at the same x. When
every instance origin is placed on a multiple of 24 um from the top's own M9
offset, one strap pattern of the top serves all eight instances.

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

Inside the block, signals and the clock use M2 to M7. Run 9 has no signal
wire on M8 or M9, and only 143 um on M7. The block's grid, from
``flow/scripts/pdn.tcl``, has the layers below. Every strap is a VDD and VSS
pair.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
   * - M1, M2
     - rails along the cell rows
   * - M5
     - straps at 5.4 um, and at 1.8 um over each macro's M4 supply rails
   * - M6
     - straps at 5.4 um
   * - M7
     - straps at 6.4 um
   * - M8
     - straps 1.6 um wide at a 24 um pitch, east-west
   * - M9
     - straps 1.6 um wide at a 24 um pitch, north-south, which are the
       supply pins

The top must respect these keep-outs:

- The LEF abstract blocks M1 to M9 and the threshold-voltage layers over the
  whole outline, from (0, 0) to (213.408, 155.52) um. The top places no cell
  over the block and routes no wire across it on any layer. It reaches the
  signal pins at the die edge, and the supply only at the M9 pins.
- The block's own M8 and M9 grid fills the outline, so no top strap crosses
  the block on M8. On M9 the only top wires allowed over the block are
  straps that lie on the block's pins.
- The macro halos (2 um) and the 14 um minimum row width beside the macros
  are inside the core and need nothing from the top.

Clocks
------

``clk`` reaches every flop and macro clock pin through our own tree from the
pin at mid-south. ``ring_clk`` reaches the 139 ring flops from its pin on the
east edge. The statement of work sets at most 350 ps of insertion delay and
80 ps of skew at SS and at FF, counted over every flop and macro clock pin.
``make clock-reports`` measures this at both corners on the final layout,
with extracted parasitics and ``func.sdc`` (for example ``make clock-reports
SPEF=build/views/prach_slow.spef``). It writes
``build/reports/clock_slow.txt`` and ``clock_fast.txt``. *Late* arrivals
carry the SDC's 5% late derate and are the ones that the limits apply to.
*Early* arrivals carry the 5% early derate. *Nominal* arrivals are the mean
of early and late, which is what the port budgets count from. Skew is the
latest sink less the earliest. The report also names the reference pin of
each clock's port budgets with its early and late arrival.

Run 9, final layout after ``make eco-vt``, ``make clock-reports`` (copies in
``runs/reports/release_1.0_clock_slow.txt`` and
``release_1.0_clock_fast.txt``). The early rows come from the same layout
in run 10, whose clock report adds them (``runs/reports/run10_clock_slow.txt``
and ``run10_clock_fast.txt``). Times in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Corner
     - Arrival
     - Minimum
     - Mean
     - Maximum
     - Skew
   * - ``clk``
     - 9,034 flops, 16 macro pins
     - SS
     - late
     - 301.3
     - 327.6
     - 346.3
     - 45.0
   * - ``clk``
     -
     - SS
     - early
     - 254.0
     - 275.3
     - 295.3
     - 41.3
   * - ``clk``
     -
     - SS
     - nominal
     - 277.6
     - 301.4
     - 319.8
     - 42.2
   * - ``clk``
     -
     - FF
     - late
     - 186.9
     - 204.8
     - 224.0
     - 37.1
   * - ``clk``
     -
     - FF
     - early
     - 158.6
     - 173.1
     - 187.4
     - 28.9
   * - ``clk``
     -
     - FF
     - nominal
     - 172.7
     - 188.9
     - 205.7
     - 33.0
   * - ``ring_clk``
     - 139 flops
     - SS
     - late
     - 134.6
     - 140.1
     - 156.5
     - 21.9
   * - ``ring_clk``
     -
     - SS
     - early
     - 113.9
     - 118.2
     - 131.7
     - 17.9
   * - ``ring_clk``
     -
     - SS
     - nominal
     - 124.2
     - 129.2
     - 144.1
     - 19.9
   * - ``ring_clk``
     -
     - FF
     - late
     - 82.3
     - 86.6
     - 92.4
     - 10.1
   * - ``ring_clk``
     -
     - FF
     - early
     - 70.0
     - 73.4
     - 78.7
     - 8.7
   * - ``ring_clk``
     -
     - FF
     - nominal
     - 76.2
     - 80.0
     - 85.5
     - 9.4

The latest ``clk`` sinks are the report output registers
(``u_report.m_axis_rpt_tdata[*]_reg``), and the tree keeps them late on
purpose so that the report outputs hold against the spine at FF (see Port
timing model). The earliest are registers of the Doppler estimator. At both
corners the minimum and the maximum fall on flops. The macro clock pins lie
inside the range (316.7 to 344.3 ps late at SS, 191.9 to 218.4 ps at FF), so
the typical-only macro views do not set any figure of the table.

The Liberty models also carry ``min_clock_tree_path`` and
``max_clock_tree_path`` for both clocks, for a top's clock tree tool that
balances our pins. They count over the same sinks as the table, from the
block's pin, as tables over the slew at the pin. ``max_clock_tree_path`` is
the latest late arrival and ``min_clock_tree_path`` the earliest early
arrival, both with the SDC's derates. Added to the delay that the top's
timer computes for its driver into our pin capacitance, they give the
table's late maximum and early minimum. ``make views-check`` compares
them with the clock report and fails beyond 1 ps. Run 12, with the SDC's
driver into the pin capacitance (ps):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Driver, early and late
     - ``min_clock_tree_path``
     - ``max_clock_tree_path``
     - Table, early minimum and late maximum
   * - ``clk``
     - SS
     - 17.3, 20.8
     - 236.8
     - 325.5
     - 254.0, 346.3
   * - ``clk``
     - FF
     - 8.8, 10.5
     - 149.8
     - 213.5
     - 158.6, 224.0
   * - ``ring_clk``
     - SS
     - 14.0, 17.3
     - 99.9
     - 139.1
     - 113.9, 156.5
   * - ``ring_clk``
     - FF
     - 7.3, 8.9
     - 62.8
     - 83.4
     - 70.0, 92.4

The table gives the rising edge (``cell_rise``). The fall tables
(``cell_fall``) hold the falling edge at the same sinks, counted from the
falling edge at the pin; the clock report lists it beside the table, and the
check compares it the same way. In run 13 ``clk`` at SS has 248.5 and
352.8 ps, which with the driver's 15.5 and 18.6 ps give the report's 264.0
and 371.4 ps, and all 16 fall items agree within 0.1 ps.

The ``clk`` pin presents 13.2 fF at SS and 14.1 fF at FF in the setup
views, and 11.9 fF and 12.8 fF in the hold views. ``ring_clk`` presents
10.7 fF and 11.7 fF, and 9.5 fF and 10.4 fF (run 12 Liberty models). These
are the whole pin nets, wire and gates.

Port timing model
-----------------

Each port budget below is a delay outside the block, taken from the
statement of work. Ports of ``clk`` count it from our own mean clock arrival
(the reference pin of the SDC views), and the ingest and report ports count
it once more from the spine clock ``clk_spine``. Sign-off times both
references, in both modes and at every corner. Inputs are driven by
``BUFx4_ASAP7_75t_L`` and every output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 6 12 14 14 20

   * - Ports
     - Dir
     - Clock
     - ``func``, max and min (ps)
     - ``shift``, max and min (ps)
     - Note
   * - ``s_axis_ing_tdata[127:0]``, ``s_axis_ing_tvalid``,
       ``s_axis_ing_tlast``, ``occ_strobe``
     - in
     - ``clk``, ``clk_spine``
     - 375, 0
     - 375, 0 (``clk``)
     - extractor abuts the west edge
   * - ``s_axis_ing_tready``
     - out
     - ``clk``, ``clk_spine``
     - 375, 0
     - 375, 0 (``clk``)
     -
   * - ``m_axis_rpt_tready``
     - in
     - ``clk``, ``clk_spine``
     - 470, 0
     - 470, 0 (``clk``)
     - through logic to the report register enables
   * - ``m_axis_rpt_tdata[63:0]``, ``m_axis_rpt_tvalid``,
       ``m_axis_rpt_tlast``
     - out
     - ``clk``, ``clk_spine``
     - 470, 0
     - 470, 0 (``clk``)
     - consumer across the payload
   * - ``ring_in_data[15:0]``, ``ring_in_valid``
     - in
     - ``ring_clk``
     - 9,000, 0
     - 9,000, 0
     -
   * - ``ring_out_data[15:0]``, ``ring_out_valid``
     - out
     - ``ring_clk``
     - 9,000, 0
     - 9,000, 0
     -
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``clk``
     - 377, 0
     - 4,000, 0
     - chains 0 to 15
   * - ``scan_in[16]``, ``scan_out[16]``
     - in, out
     - ``ring_clk``
     - 8,000, 0
     - 4,000, 0
     - ring chain
   * - ``rst_n``, ``ring_rst_n``
     - in
     - none
     - at most 941 from the pin, no hold
     - the same
     - two-flop synchronizer
   * - ``scan_en``, ``scan_mode``
     - in
     - none
     - held at 0
     - held at 1
     - static in both modes

In ``func`` the period is 941 ps for ``clk`` and 20 ns for ``ring_clk``,
each with 28 ps of setup and 8 ps of hold uncertainty. In ``shift`` both run
at 10 ns. ``clk_spine`` is a
virtual clock with the period of ``clk`` and a source latency of 350 ps at
every corner. The statement of work puts the neighbours' port registers on a
balanced spine at that latency (section Technical requirements). Take an
ingest input as an example. The extractor launches it at 350 ps on the
spine, and it may reach our pin up to 375 ps later. From there it must reach
its register 28 ps before our next edge, which comes at 941 ps plus our own
insertion delay. The scan ports keep 40% of the period in ``func`` (377 ps
and 8,000 ps). Nothing samples them there, but sign-off times every port in
every mode.

The Liberty models hold the arcs of these ports with our tree included.
They give setup and hold to the ``clk`` and ``ring_clk`` pins and
clock-to-output from them. The top times the paths between instances and
neighbours with these arcs and its own spine, reading the models with
``read_liberty -max`` and the hold models (``prach_slow_min.lib``,
``prach_fast_min.lib``) with ``read_liberty -min``, and with a derate of 1.0
on the block instance (see Timing views). ``m_axis_rpt_tready`` is the
only input that goes through logic before a register. At SS it has
941 - 470 - 28 = 443 ps inside the block when our tree is at 350 ps, and
443 - (350 - L) ps for a tree of insertion delay L (Bradano-PRACH
specification, section Timing budget). The worst setup slack of run 9 at SS
is +2.5 ps, and the worst hold slack is +0.2 ps, on a report output at FF.

Spine latency window
~~~~~~~~~~~~~~~~~~~~

The specification takes the spine at 350 ps at every corner, because the
statement of work gives one latency for both (Design review, section Spine
clock at the fast corner, F1, closed). A spine built for 350 ps at SS from
cells like ours would arrive near 220 ps at FF. The window below is the range
of spine latency over which every port timed against ``clk_spine`` meets
setup and hold at that corner, with our tree as built. A later spine
tightens the setup of the inputs and the hold of the outputs, and an earlier
spine tightens the setup of the outputs and the hold of the inputs. The top
must keep the spine's latency inside the window at each corner.

``make spine-window`` measures the window on the final layout of the ECO
variant, one session per corner. The tables give run 9's window
(``runs/reports/release_1.0_spine_window_slow.txt`` and ``_fast.txt``).

SS (0.63 V, 100 C):

.. list-table::
   :header-rows: 1

   * - End
     - Spine latency (ps)
     - Binding port
     - Check
   * - lowest
     - 305.8
     - ``m_axis_rpt_tdata[30]``
     - setup, +44.2 ps at 350 ps
   * - highest
     - 354.3
     - ``m_axis_rpt_tready``
     - setup, +4.3 ps at 350 ps

FF (0.77 V, 0 C):

.. list-table::
   :header-rows: 1

   * - End
     - Spine latency (ps)
     - Binding port
     - Check
   * - lowest
     - 149.1
     - ``s_axis_ing_tdata[105]``
     - hold, +200.9 ps at 350 ps
   * - highest
     - 350.2
     - ``m_axis_rpt_tdata[63]``
     - hold, +0.2 ps at 350 ps

Static IR drop
--------------

The statement of work allows at most 3% static drop per rail, and in a
hierarchy the levels share that 3%, because their drops add. Sign-off solves
the block's grid alone at the workload power of run 9 (84.1 mW, see Power),
at the typical supply of 0.7 V, with 2.5 mW added for each ingest RAM and
1.2 mW for each register file. Our sign-off configuration gives no
``power.sources``, so sign-off fed each net at its block pins on their
highest layer. These are the nine M9 straps of the net, each over its whole
length, which puts an ideal supply on every point of every M9 pin.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop (run 9)
     - Average drop
     - Share of 3% used
     - Share left to the levels above
   * - ``VDD``
     - 11.1 mV
     - 1.65 mV
     - 1.58%
     - 1.42% (9.9 mV at 0.7 V)
   * - ``VSS``
     - 11.4 mV
     - 1.68 mV
     - 1.63%
     - 1.37% (9.6 mV at 0.7 V)

The top therefore has at most 1.37% of the supply (9.6 mV) for VSS and
1.42% (9.9 mV) for VDD, from its bumps down to the worst point on our M9
pins, with all eight instances drawing. Sign-off measures against 0.7 V. At
the 0.63 V of the SS corner the same drops are 1.76% and 1.81%, which would
leave 1.24% and 1.19%. The drop is solved at a power that rests on the
typical-only macro views, so it is an estimate. The power is the TT figure,
and leakage at SS is several times higher, which we have not measured.

Resets
------

Each clock domain has its own active-low reset. Each reset is asynchronous at
the pin and passes a two-flop synchronizer, and then the registers of the
domain reset synchronously. The clock must therefore run while the reset is
low. In the core domain the synchronizer's output first clears the ingest and
report output pin registers, and the other registers reset one cycle later,
so no handshake completes on the edge at which they do. Counting as edge 1 the
first rising edge that samples the pin low, ``s_axis_ing_tready`` and
``m_axis_rpt_tvalid`` are low after edge 3 and complete no transfer from edge
4 on, and the ring drops every word sampled from edge 2 on, with
``ring_out_valid`` low after edge 3. Counted from the first rising edge that
samples the pin high, edge 4 is the first ``clk`` edge and edge 3 the first
``ring_clk`` edge that takes an input (Bradano-PRACH interface, section
Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles (3.764 ns)
     - the occasion in process, unsent reports and the report FIFO, the
       applied configuration, the occasion number, and the core side of
       both ring handshakes
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles (80 ns)
     - the register set, STATUS, the lock, and the ring side of both
       handshakes

The order is free. Both resets may be asserted together, in any order and
with any overlap, and after both end the block behaves as after power-up.
A reset of one domain leaves the other running. While a domain is in reset,
none of its ports accepts a transfer. After a core reset the core runs on
the default settings until a commit is applied, and it says so in STATUS
bit 1 and in bit 44 of the end record. The ring master should then commit the
set again. Inside the block each reset pin is timed only as a path of at most 941 ps
to its synchronizer, with no hold check, so the top may drive it from any
clock domain or from none.
``scan_mode`` high holds both synchronized resets inactive.

Configuration ring
------------------

The eight instances sit on one daisy chain with the ring master. Each
``ring_out_data`` and ``ring_out_valid`` of one node drives ``ring_in_data``
and ``ring_in_valid`` of the next. All nodes share ``ring_clk`` (20 ns,
asynchronous to ``clk``), and normally ``ring_rst_n`` too. A frame is a
header word and a data word. A node serves the frame whose done bit is 0
and whose hop count is 0, and it lowers by one the hop count of every other
frame that is not done (frames of operation 0 pass unchanged). The master
therefore addresses an instance by its place in the chain, with hop count 0
for the first node after the master. The hop
count has four bits, so up to 16 nodes can be addressed. Each node delays
every word by exactly two ``ring_clk`` cycles, so eight nodes add 16 cycles
(320 ns) to a round trip. The ID register (address 0x00) reads 0x5052 in
every instance. The frame format, the registers and the commit handshake
are in the Bradano-PRACH interface, section Configuration ring.

Release 1.1 adds the register THRESHOLD_MIN at address 0x04 (interface,
section Registers; specification, section Peak selection): bits 7:0, reset
to 0 by a ring reset, part of the committed set, so a write while the set
is locked is refused as one to THRESHOLD is. A lag is then a candidate only
when its sum also exceeds 256 times the register. With the register at 0,
every report equals release 1.0.1's, and the report formats do not change.
In release 1.0.1, writes to 0x04 were ignored without the refused bit, so
a master that wrote 0x04 before now finds a register there. Release 1.1 is
an ECO on release 1.0.1's layout: the outline, the pins and their order and
the placement of every existing cell stay as they are (the release 1.1
sign-off's frozen table), so the top's floorplan does not change. Section
Release 1.1 gives the figures that the ECO changes.

The ring pins are together on the east edge (y 118.188 to 126.156 um). The
ring ports have 9 ns of input and output delay against ``ring_clk``, counted
from our mean ring clock arrival. That arrival is 129.2 ps at SS and 80.0 ps
at FF in run 9 (nominal, table in Clocks). With a minimum delay of 0, hold
from one node to the next depends on the top's ``ring_clk`` skew between the
two instances.

Scan
----

Every flop is a scan flop except the first stage of each of the seven
synchronizers. The scan flops are stitched by location into 17 chains.
Chains 0 to 15 hold ``clk`` registers, and chain 16 holds the ``ring_clk``
registers, so no chain crosses a clock. Every clock gate (111 in run 9)
takes ``scan_en`` as its test enable. The scan flops have only an
inverting output, and the table gives each chain's polarity from scan input
to scan output. Chain
lengths come from run 9's chain list (``scan_chains.txt`` of the ECO
variant), and the polarities from ``make scan-sim`` on run 9's final
netlist, which shifted every chain without a mismatch.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Polarity
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - ``clk``
     - 564
     - non-inverting
     - 22.764
     - 36.876
   * - 1
     - ``clk``
     - 564
     - non-inverting
     - 41.484
     - 48.588
   * - 2
     - ``clk``
     - 565
     - inverting
     - 48.972
     - 56.076
   * - 3
     - ``clk``
     - 564
     - non-inverting
     - 61.452
     - 63.852
   * - 4
     - ``clk``
     - 564
     - non-inverting
     - 69.420
     - 94.668
   * - 5
     - ``clk``
     - 565
     - inverting
     - 96.300
     - 135.756
   * - 6
     - ``clk``
     - 564
     - non-inverting
     - 104.844
     - 115.116
   * - 7
     - ``clk``
     - 565
     - inverting
     - 128.460
     - 132.780
   * - 8
     - ``clk``
     - 564
     - non-inverting
     - 139.020
     - 140.940
   * - 9
     - ``clk``
     - 564
     - non-inverting
     - 145.836
     - 147.468
   * - 10
     - ``clk``
     - 565
     - inverting
     - 152.364
     - 156.204
   * - 11
     - ``clk``
     - 564
     - non-inverting
     - 158.892
     - 164.844
   * - 12
     - ``clk``
     - 564
     - non-inverting
     - 166.572
     - 171.852
   * - 13
     - ``clk``
     - 565
     - inverting
     - 173.196
     - 179.532
   * - 14
     - ``clk``
     - 564
     - non-inverting
     - 182.412
     - 188.940
   * - 15
     - ``clk``
     - 565
     - inverting
     - 197.004
     - 200.460
   * - 16
     - ``ring_clk``
     - 136
     - non-inverting
     - 134.796
     - 146.700

The chains hold 9,166 flops in all, 9,030 on ``clk`` and 136 on
``ring_clk``. At 100 MHz the longest chain loads in 565 cycles (5.65 us).
If the top joins chains across instances, the ring chain should stay on
chains clocked by ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func`` (mission)
     - 0
     - 0
     - ``clk`` 941 ps, ``ring_clk`` 20 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns (100 MHz)

Both pins are constants in both SDC modes. The capture state of a test
(``scan_en`` low with ``scan_mode`` high) has no SDC mode of its own, so
neither the switching of ``scan_en`` nor capture at speed is timed. The
tester must let ``scan_en`` settle at every flop and clock gate before the
next clock edge.

Spare cells
-----------

Release 2.0 carries 49 groups of spare cells, placed with the logic after
global placement (specification, section Spare cells;
``flow/scripts/spare_cells.tcl``). Each group holds 17 LVT cells: one scan
flop (SDFHx1), two inverters, four BUFx2, two NAND2, two NOR2, an AND2, an
OR2, an XOR2, an AOI22 and an OAI22, with the tie cells that hold their
inputs. The groups stand on a grid of nine columns and seven rows over the
core: a spot inside a macro's halo moves to the nearest free point, spots
closer than 15 um are merged, and south of the transform banks only every
other spot is kept, so that every register of the ring,
configuration, sequencer, detector, Doppler estimator and report units has a
group within 25 um, while the transform's lane area gets fewer. Every spare
instance is named ``spare_<group>_<kind>``; ``make spare-report`` lists them
by group, region, ties, loads, clock and scan chain.

- The gates have every input tied to a tie cell of their group, no load, and
  are dont_touch, so the flow's repairs neither remove nor resize them.
- Each spare flop is clocked by ``clk`` from the tree and stitched into the
  chain nearest to it with its data pin tied low, so its clock and its scan
  links are built, balanced and hold-repaired with the rest, and the scan
  shift simulation shifts through it.
- The spares add no port and no timing arc to the views; to the top they are
  part of the block's cell area and leakage.

A fix after tape-out (release 2.1 in the specification) is made as a
metal-only ECO on release 2.0's final database: the changed logic is mapped
onto the spare gates and flops of the groups nearest to the registers
concerned; their tie connections are taken off and their pins joined to the
design's nets; only the changed nets lose their wires and are routed again
over the base layers, which stay as they are. A spare flop that takes a new
function keeps its clock and scan links, so its data pin and output are the
only new connections. The four buffers of each group are there for the hold
delay that such a change needs at FF. That ECO is signed off with a
``[frozen]`` table that keeps every base-layer cell in place, and lists
the spares it uses as changed.

Power
-----

Sign-off measured 84.1 mW for each instance in run 9 (sign-off ``power``).
That is the final netlist with extracted parasitics, in mode ``func`` at the
typical corner (0.7 V, 25 C). Our sign-off configuration sets no workload,
window or corner for power, so sign-off took its defaults, which are the
bench run named ``workload`` (``+test=workload``) over its whole length, the
first mode and the typical corner. The run simulates the final netlist with
``clk`` at 941 ps and ``ring_clk`` at 20 ns. It has eight roots with a preamble on each, and the
reports are taken at once. It simulated 142.2 us (11,959 nJ), and its
occasion took 147,904 cycles from the last ingest beat to the end record.

.. list-table::
   :header-rows: 1

   * - Part (run 9)
     - Power (mW)
   * - macros, of which 17.2 mW are the statement of work's 2.5 mW per
       ingest RAM and 1.2 mW per register file, added to their typical-view
       power
     - 63.8
   * - clock network
     - 7.4
   * - sequential cells
     - 4.4
   * - combinational cells
     - 8.5
   * - total
     - 84.1
   * - of the total, leakage of the standard cells and macros
     - 1.4

The macro share rests on the typical-only views, so the total is an
estimate. Eight instances on this workload draw about 673 mW at TT.

Views check
-----------

``make views-check`` compares the pins of the LEF abstract with the port
table of the Bradano-PRACH interface (name, direction, width and edge). It
then times the Liberty models the way a top uses them and compares the
result with sign-off, port by port.

The harness is a netlist that holds the block as one cell, read by
OpenROAD with the LEF abstract, the corner's setup view (``read_liberty
-max``) and hold view (``-min``). Every input gets the SDC's driving cell
(``BUFx4_ASAP7_75t_L``), every output the budget's 5 fF, and the clock
ports are propagated through their drivers. The SDC derates stay on the
harness and the block instance takes 1.0, as Timing views above asks of the
top. The spine is the 350 ps virtual clock of ``func.sdc``. The reference
pins that our SDC chooses inside the block become virtual clocks at those
pins' early and late arrivals, taken from the clock report and held to
sign-off's choice of pin and nominal arrival. Each clocked port then gets
the budgets of the specification (the project's own 40% for the scan
ports) against the same references as in ``func.sdc``, and its setup and
hold slack is compared with sign-off's at the same corner and reference.
Output slacks are compared for each reference. For an input, sign-off
lists only the worst reference, which is our mean arrival for hold and the
spine for setup, and the harness is compared with that.

The check fails where the harness shows more than 2 ps more slack than
sign-off, or more than 3 ps less. The 3 ps of pessimism come from how
sign-off lists slack. The model takes each input's worst register, while
sign-off lists a register under an input only when that input starts the
register's own worst path. ``s_axis_ing_tvalid`` reaches
``u_ingest.tready_q_reg`` with 121.0 ps of hold slack at SS, but that
register's worst hold path starts elsewhere, so sign-off's figure for the
input is 123.2 ps from ``u_ingest.tvalid_q_reg``. The harness also times
every output at the ends and middle of the load index (1, 5 and 20 fF)
and compares its latest and earliest arrival with the flat layout timed at
that load in the characterization session. It compares the clock tree
paths with the clock report, as in Clocks above, within 1 ps.

In run 12, the release run of 1.0.1, the check passed 59 items and failed
none, line for line as in run 10 (``runs/reports/release_1.0.1_views_check.txt``). Every ingest, report
and ring port agrees with sign-off within 0.1 ps at SS and FF, except the
hold of ``s_axis_ing_tvalid`` (2.2 ps less slack at SS, 1.3 ps at FF, the
listing above) and of ``m_axis_rpt_tready`` at FF (0.5 ps less, the same
cause). The 32 scan ports of ``clk`` show 0.6 ps more setup slack than sign-off,
because the harness takes their budget as 40% of the period (376.4 ps)
while ``func.sdc`` rounds it up to 377 ps. The output arrivals
agree within 0.1 ps at 1, 5 and 20 fF at both corners, so the hold views
hold over the whole load index of 1 to 20 fF. The check failed, as it
should, on a copy of the models whose delay and constraint tables were all
lowered by 3 ps (37 items, every setup group by +3.0 to +3.6 ps, in run 10).
``rst_n``, ``ring_rst_n``, ``scan_en`` and ``scan_mode`` have no arcs and are
not compared.

The tables are exact for the SDC's driver by their shift, and away from it
they follow the ramp characterization. The check therefore also times the
data inputs with other drivers: ``BUFx4_ASAP7_75t_L`` as the baseline,
``BUFx2_ASAP7_75t_L`` and ``BUFx12f_ASAP7_75t_L``, the clock ports keeping
the SDC's driver. Each is put on the harness and on the flat hand-off
netlist (``prach.v`` with the corner's SPEF, the cell LEFs and libraries of
the characterization and ``func.sdc``, one corner loaded), and each input's
worst setup and hold slack of the two are compared with the same bounds.
The check also compares the fall tables of the clock tree paths (Clocks
above). Both were added after release 1.0.1. In run 13, on run 12's layout,
the check passed 87 items and failed none
(``runs/reports/run13_views_check.txt``). Harness less flat lies within
-0.4 to +0.7 ps at SS and -0.8 to +1.3 ps at FF for every driver; the
largest away from the SDC's driver is ``m_axis_rpt_tready`` with
``BUFx12f_ASAP7_75t_L`` at FF (+1.3 ps setup, -0.8 ps hold), and the +0.6 to
+0.7 ps on the scan inputs is the budget rounding above. With the SDC's
driver the flat netlist gives the hold of ``s_axis_ing_tvalid`` exactly as
the harness does, as the cause of the 2.2 ps against sign-off above predicts.
On the models lowered by 3 ps all six driver items at SS failed (+2.6 to
+3.7 ps). No driver weaker than ``BUFx2_ASAP7_75t_L`` was tried.

The views of release 1.0 came from OpenSTA's ``write_timing_model``, which
left out the derates, counted its arcs from an ideal ramp at the pins and
gave outputs one clock-to-output arc from the latest path. Against
sign-off those models promised up to 29.0 ps more setup slack at SS
(``m_axis_rpt_tready``), up to 19.8 ps more input hold slack and 8.3 ps
more output hold slack at FF (run 9, ``runs/reports/release_1.0_views_check.txt``),
and their clock tree paths (245.5 to 333.0 ps at SS) did not match the
clock table.
