Run 22: threshold-voltage swaps on run 21's ECO database
=========================================================

Run 21's layout missed three sign-off items, all caused by the ECO's full
route (``run21_pins_registered.rst``). A route of the changed nets alone does
not converge on this block, and a new full route changes every wire again, so
``f2404ad`` mends them without new wire: ``flow/scripts/eco_vt.tcl`` swaps
cells for their twins of the other threshold voltage, of the same size and
pin shapes, on the ECO's routed database, so that the routing and its
extraction stay valid.

Why a route of the changed nets does not converge
-------------------------------------------------

The router's own checker (``drt::check_drc`` in a fresh OpenROAD session,
three threads, 9 minutes, about 28 GB) reads 603 violations on run 21's base
``5_2_route.odb``, the database on which the detailed route had ended with
none: 406 end-of-line keep-out, 91 metal spacing, 46 end-of-line spacing, 44
corner spacing and 16 minimum width, most of them with a single net as their
source. So a fresh router session starts from several hundred violations
that the loaded wires seem to carry, whatever the ECO changed; that matches
the 790 violations of run 21's route of the changed nets and the 769 of a
two-net trial. Sign-off's DRC of the same layout passes. The cause inside the
router was not looked for further.

What ran
--------

A clean clone of ``f2404ad``, then ``5847122`` (the shift check ended with a
``return`` outside a procedure, after passing), on run 21's build folder:
``make eco NUM_CORES=8 ECO_CORES=14``. The stage stamps kept stages 1 to 6.
Run 21's ECO database and SPEF had been copied to ``7_eco.odb`` and
``7_eco.spef`` and their key written by ``make eco-key ECO_CORES=14``: the
head's ECO script differs from ``408f46b``'s, which made that database, in
comment lines only, and the key leaves comment lines out. So ``make eco``
kept the ECO's route and ran ``make eco-vt``:

.. code-block:: text

   ECO VT: before: worst hold -7.30 ps at FF (2 endpoints below 2.0), worst setup -18.96 ps at SS (12 below 3.0)
   hold u_ingest.u_ing_ram1.u_ram/wd_in[5]: -7.30 -> 3.09 ps by its clock
     (7 clock pads, clkmacro_u_ingest_u_ing_ram1_u_ram, clkbuf_2_0_0_clk_regs, clkbuf_0_clk_regs to SLVT)
   hold u_ingest.u_ing_ram2.u_ram/wd_in[66]: 1.69 -> 2.76 ps by its clock
   setup m_axis_rpt_tdata[16]: -18.96 -> 3.49 ps (5 buffers to SLVT)
   setup: 10 more report outputs from -7.15 .. +2.52 to +3.33 .. +8.14 ps
   latency u_detector.u_acc1.u_ram/wclk: 353.54 -> 347.06 ps (clkbuf_1_1__f_engine_clk_split3)
   latency u_transform.u_rotator1.sample_q[4]_reg/CLK: 350.68 -> 343.15 ps
   latency u_detector.list_key[2][19]_reg/CLK: 349.69 -> 345.92 ps
   slew u_ingest.word_data[3][109]_reg/CLK: 60.50 -> 59.84 ps at typical (its leaf driver)
   ECO VT: 0 cells swapped to LVT, 34 to SLVT, 37 single swaps tried
   ECO VT: after: worst hold 1.71 ps at FF (1 endpoints below 2.0), worst setup 3.09 ps at SS (0 below 3.0)
   ECO VT: (shift) before: worst hold 5.70 ps at FF, worst setup 723.99 ps at SS; no slack below zero

These are our STA's figures (OpenROAD, the ECO's SPEF, ``func.sdc`` and
``shift.sdc``); on run 21's database they equalled sign-off's to 0.01 ps
(-18.96, -7.30, 60.50 ps). The clock pin slew at typical ends 0.16 ps inside
the 60 ps limit: the slew there is the wire's (61.8 ps at SS, 61.1 at FF,
60.5 at TT before the swap), since the leaf buffer stands about 50 um from
its seven flops and the net runs on M2 and M3; a swap of its driver can do
little more. ``make eco`` then wrote the final report and GDS of the swapped
database.

Sign-off
--------

``signoff run signoff/prach.toml -j 6 --only slack,clocks`` with its own
output folder, on the swapped database (``reports/run22_signoff_slack_clocks.txt``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 94 s
   PASS  clocks       16 of 16 items passed, 244 s
   figures: period_ns=0.941 setup_slack_ns=0.003171 hold_slack_ns=0.00171
   SIGNOFF PARTIAL prach (not signed off): 2 passed; not run: lock, design, bench, ...

These are the two items that failed on run 21. The other items (bench,
gate-level simulation, mutants, coverage, equivalence, crossings,
electrical, routing, DRC, LVS, power, IR drop, record and the rest),
``signoff run --record`` and ``--release`` did not run on this database: the
session's time ran out first. A swap changes no wire and no cell outline,
but the GDS and netlist are new, so none of them is taken as passed here.

Our own checks that ran, in the same clone on the ECO variant's own SPEF
(not the hand-off views' SPEF, since ``make views`` did not run):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 22
     - Run 21
   * - ``make clock-reports`` at SS (``reports/run22_clock_slow.txt``)
     - pass, ``clk`` 291.1 to 348.6 ps, skew 57.5 ps
     - fail, 305.6 to 353.5 ps, skew 47.9 ps
   * - ``make clock-reports`` at FF (``reports/run22_clock_fast.txt``)
     - pass, 187.3 to 229.3 ps, skew 42.0 ps
     - pass, 188.4 to 230.4 ps
   * - ``make spine-window`` at SS
     - pass, 329.3 to 359.5 ps
     - fail, 351.4 to 363.2 ps
   * - ``make spine-window`` at FF
     - pass, 158.2 to 366.3 ps
     - pass, 159.3 to 366.3 ps

Not run on this database: ``make views``, ``views-check``, ``lef-pins``,
``cell-report``, ``spare-report``, ``port-registers``, ``scan-sim`` and
``xsim``, and no layout picture was drawn. The skew at SS grew from 47.9 to
57.5 ps (limit 80 ps): the earliest pins came earlier with the two register
tree buffers of step 2.

Weaknesses
----------

- Step 2 sped up two buffers high in the register tree (``clkbuf_0_clk_regs``
  and ``clkbuf_2_0_0_clk_regs``) to mend one RAM data pin: every clock pin
  below them arrives earlier. The swap was judged on the mode's worst slacks
  and endpoint counts only; clock skew, the port registers' spread and the
  spine window are judged by sign-off and our own checks afterwards.
- The shift mode is only checked after the swaps, not used to judge them.
- The 59.84 ps clock pin slew leaves 0.16 ps to the limit.
