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
