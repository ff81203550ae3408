Clock, cell mix and hand-off reports
====================================

The neighbours of ``prach`` run on a balanced spine at 350 ps, so the
top-level owner needs our measured clock insertion delay and skew at both
corners. The payload's leakage budget limits the SLVT share, and the
floorplan was sized for a starting utilization. Two make targets measure
these and fail when a figure is over its limit, and ``make views`` writes
the views that go to chip integration. Every step opens the database in an
OpenROAD session of its own through the ORFS ``run`` target, which supplies
the platform's Liberty lists, extraction rules and cell names, at four
threads. Reports go to ``build/reports`` and views to ``build/views``.

Clock insertion delay and skew
------------------------------

``make clock-report ODB=... CORNER=slow`` (or ``fast``) measures one corner,
and ``make clock-reports`` runs both and fails if either fails. The session
loads only that corner's Liberty (SS or FF, LVT and SLVT, and the macros'
typical views) and reads ``constraints/func.sdc`` with the tree marked as
built, so both clocks are propagated. A SPEF given as ``SPEF=...`` is read
ahead of the SDC, as sign-off does. Without one, parasitics are estimated
after the SDC with the flow's wire settings (clock wires on M5), from the
global routes when the database holds them and from placement otherwise. A
routed database without a SPEF gives a warning and says so in the report.
On the final layout the SPEF of ``make views`` serves both corners (for
example ``make clock-reports SPEF=build/views/prach_slow.spef``), because the
kit has one set of extraction rules.

The sinks are every flop clock pin and the 16 clock pins of the ten macros
(``clk`` of each ingest RAM, ``rclk`` and ``wclk`` of each register file).
Clock gates are not sinks. The insertion delay of a sink is the late arrival
of the rising edge at its pin, which includes the SDC's 5% late derate, and
the skew of a clock is its latest sink less its earliest. Each clock is
reported on its own. The report also gives nominal arrivals (the mean of
early and late, as the port budgets count them), the five latest and five
earliest pins of each clock, and every macro clock pin. Note that OpenSTA's
``report_clock_latency`` counts skew from the earliest early arrival to the
latest late arrival, which read 45 ps higher at SS on the trial tree.

The target fails when an insertion delay exceeds ``CLOCK_LATENCY_MAX_PS``
(350) or a skew exceeds ``CLOCK_SKEW_MAX_PS`` (80), and also when a sink has
no clock arrival or sees two clocks, when a clock reaches no sink, and when
the database, SDC or SPEF is missing.

Cell mix and utilization
------------------------

``make cell-report ODB=...`` counts the standard cells of the database by
threshold voltage. Fill, decap and tap cells are left out of every count and
area, and are listed apart. The target fails when the SLVT share by count
exceeds ``SLVT_SHARE_MAX_PCT`` (25), the specification's limit, or when a cell
has no known Vt suffix or class. The share by area is reported beside it.

Utilization is the area of the standard cells, taps and macros over the core
area, without fill and decap. It is given with the core size for
``FLOORPLAN_ODB`` (by default ``2_floorplan.odb``, the starting figure) and
for the given database.

Pin registers
-------------

Every output of the ingest, report and ring interfaces must be the output of
one register of its own (Bradano-PRACH interface, section Ports), so that its
clock-to-output delay and its hold repair depend on nothing else.
``make port-registers ODB=...`` walks back from each of the 84 outputs
(``s_axis_ing_tready``, ``m_axis_rpt_tdata``, ``m_axis_rpt_tvalid``,
``m_axis_rpt_tlast``, ``ring_out_data`` and ``ring_out_valid``) through
buffers and inverters, as the SS Liberty classes them, and fails on the first
cell of any other kind, on a cell without a timing view, on a net without a
driver and on a port pattern that matches no port. It passes when the walk
ends on a clock-to-output arc of a flop, and writes the chain of each output
to ``port_registers.txt``. CI runs it on the synthesized database
(``ODB=$(RESULTS)/1_synth.odb``) and ``make signoff`` on the final one.

On the synthesized database of ``b800152``, where both pins were gated by the
core reset net, it fails with ``m_axis_rpt_tvalid`` and ``s_axis_ing_tready``
driven through ``NOR2x1_ASAP7_75t_L`` (2 of 84 outputs), and it fails when the
database is missing. On run 21's synthesized database (``f7fe23a``) it
passes 84 of 84.

Layout rules over the whole die
-------------------------------

The sign-off run's DRC runs the flow's KLayout deck on a sample of 10 um
windows (71 of the die's 352), and that deck codes the kit's spacing rules
for short edges on M1 to M3 so that a pair next to a long edge is never
reported. Three checks of ours cover what that leaves out.

``make short-edges`` (``flow/scripts/short_edge_gaps.py``) measures the
gaps at short edges on M1, M2 and M3 of the final GDS over the whole die,
as the kit's design rule manual (section M1 - M3 Design Rules) sets them:
S.2, tip to side, one edge of 36 nm or less and the other longer, 25 nm;
S.3, tip to tip, both edges from 24 to 36 nm, 27 nm; S.4, both edges under
24 nm, 31 nm; S.5, one edge from 24 to 36 nm and the other under 24 nm,
31 nm. Only facing edges count, by projection, on the merged shapes of each
layer. A marker is the kit's when the same two edges face each other among
the standard cells alone, as placed, and the block's otherwise. It fails on
any marker of the block's on M2 or M3 and writes ``short_edges.txt``. M1 is
measured and not judged: the block draws nothing on M1 but the rails and
the router's V1 landing pads on the cells' M1 pins, and where a pad does not
lie inside its pin's outline it adds short edges, some within 25 nm of the
cell's next M1 shape. On ``gcd`` every M1 marker is of that kind (84 of S.2,
19 of S.4, 10 of S.5), and on ``prach`` they are listed as a miss in the
README. On the flow's own
example block for the kit (the platform's ``gcd``, built here with the
flow's settings) it finds 8 gaps of 21 nm on M3 (rule S.2) between routed
M3 and the M3 pieces of the grid's via stacks, and none once the grid's
M3 keep-outs (``flow/scripts/pdn_keepout.tcl``) are added to that build;
the flow's deck reports neither.

``flow/drc/short_edges.drc`` is the same four rules on M2 and M3 as a
KLayout deck of our own, which the sign-off run's DRC runs on the whole GDS
(``[decks] own`` in ``signoff/prach.toml``; its items are
``own/short_edges/RULE``). M1 is left out of it because
the kit's cells and their abutment break these rules on M1; the whole-die
script counts those as the kit's. CI's step ``short-edges``
(``flow/scripts/short_edges_test.py``) draws a layout with one gap just
below each of M2.S.2, M2.S.4, M3.S.2, M3.S.3 and M3.S.5 and one with every
gap at its rule, and passes only if the script and the deck each report
exactly those five markers on the first and none on the second.

``make drc-full`` (``flow/scripts/drc_full.py``) runs the flow's deck on
every part of the die. The die is cut into tiles of about 30 um, each holds
every shape and instance that reaches into it or its 2 um margin, whole,
each runs the deck in a process of its own (``DRC_JOBS`` at a time), and a
marker counts in the tile whose core holds its centre. The deck runs in
deep mode, so it reports a marker inside a standard cell's or a via's own
layout once for that master, and a marker where shapes of different cells
and wires meet in the top cell. A standard cell's own layout is the kit's
and is listed, not judged. A rule with markers in the top cell or in a via
fails the check unless the flow's example block (``gcd``, built and
checked by ``make drc-stock``, ``flow/scripts/drc_stock.sh``) breaks it too,
or it is one of the M4 to M7 wire rules that the kit's technology LEF does
not give the router (S.3 and S.4, tip to tip on adjacent tracks, and S.5,
parallel run length), which are counted and listed but not judged, since
no block that the flow routes can keep them. It writes ``drc_full.txt``.
On two clips of run 29's GDS around the clock pin, one as drawn and one with
an M5 rectangle of two minimum widths added, it lists M5.W.3 on the second
alone (``runs/reports/run29_drc_full_probe.txt``). On run 29's whole GDS it
fails on four rules (``runs/reports/run29_drc_full.txt``), which the README
lists as open. The whole die took 86 minutes at 14 tiles at a time on an
otherwise idle machine.

``flow/scripts/pins.tcl`` stops on a pin whose width across its layer is
not an odd multiple of the layer's minimum width (the kit's rules M4.W.3 to
M7.W.3); CI's step ``pins`` places the committed pin file on a block of its
ports and sees a copy with ``clk`` 0.048 um wide refused.

Hand-off views
--------------

``make views ODB=...`` writes the files below. Every step runs even when an
earlier one fails, and the target fails if a step fails or a file is missing.
The single steps are ``views-gds``, ``views-abstract``, ``views-slow``,
``views-fast`` and ``views-sdc``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``prach.gds``
     - copy of ``6_final.gds`` (``GDS``)
   * - ``prach.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``prach.v``
     - netlist without supplies, fill, decap and taps
   * - ``prach_pg.v``
     - netlist with supplies and every cell, for LVS
   * - ``prach_slow.lib``, ``prach_fast.lib``
     - timing models of mode ``func``
   * - ``prach_slow.spef``, ``prach_fast.spef``
     - extracted with the platform's OpenRCX rules
   * - ``prach_func.sdc``, ``prach_shift.sdc``
     - the mode SDCs as read on the layout

Each corner is written in a session that loads only that corner. With both
loaded, the fast model takes the slow clock-to-output and hides hold at the
top. The session extracts the routed database, writes the SPEF and reads it
back, then reads ``func.sdc`` without its ``set_driving_cell`` line, because
the clock port's driving cell would otherwise be counted into every arc of
the model. The model is checked for a pin on every signal port and for setup,
hold and clock-to-output arcs. The kit has one set of extraction rules, so
both SPEF files have the same parasitics.

The SDC views come from ``write_sdc`` after each mode's SDC is read with both
corners loaded and both SPEF files read, so that every ``at_mean_arrival``
reference pin is resolved on the layout. They need no file outside the
views. On a database without routes no SPEF is written, and ``views`` fails.

Variables
---------

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``ODB``
     - ``$(RESULTS)/6_final.odb``
     - database to measure or to write views from
   * - ``CORNER``
     - ``slow``
     - corner of ``clock-report``
   * - ``SPEF``
     - empty
     - parasitics for ``clock-report``
   * - ``FLOORPLAN_ODB``
     - ``$(RESULTS)/2_floorplan.odb``
     - starting utilization
   * - ``GDS``
     - ``$(RESULTS)/6_final.gds``
     - layout copied into the views
   * - ``REPORT_DIR``, ``VIEWS_DIR``
     - ``build/reports``, ``build/views``
     - output folders
   * - ``REPORT_THREADS``
     - 4
     - OpenROAD threads of each session

First figures
-------------

These come from the clock tree trial database (``4_cts.odb``, macros hung on
the register tree). It has no routes, so parasitics are placement estimates
and the figures are estimates. The macros have typical views only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - ``clk`` insertion delay, latest sink
     - 350 ps
     - 453.8 ps
     - 310.1 ps
   * - ``clk`` skew
     - 80 ps
     - 155.3 ps
     - 128.8 ps
   * - ``clk`` macro clock pins
     -
     - 375.1 to 412.4 ps
     - 231.1 to 272.3 ps
   * - ``ring_clk`` insertion delay and skew
     - 350 ps, 80 ps
     - 162.4 ps, 13.3 ps
     - 95.3 ps, 5.4 ps
   * - SLVT share of standard cells
     - 25%
     - 0.82% (0.76% of area)
     -
   * - Utilization, floorplan and tree
     - 46% at the start
     - 45.79% and 51.37%
     -

The ``clk`` tree misses both limits at SS and the skew at FF. At SS its
earliest sinks are Doppler list registers and its latest are an ingest RAM
enable and the transform's lag tags.
