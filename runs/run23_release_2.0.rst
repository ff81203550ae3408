Run 23: release 2.0 signed off
===============================

Run 22 mended run 21's three sign-off misses by threshold-voltage swaps on
the ECO's routed database and passed sign-off's ``slack`` and ``clocks``
alone (``run22_vt_swaps.rst``). Run 23 is the whole ``make signoff`` on
that layout: the flow's stages and the ECO's route kept, the swaps made
again by ``make eco-vt``, the final report and GDS, ``signoff run
--record``, the hand-off views and every one of our own checks. It ended
``SIGNOFF PASS prach: 28 passed`` and ``make signoff: all steps passed``,
and ``signoff run --release`` on the same database then ended ``SIGNOFF
PASS prach: 29 passed``.

What ran
--------

A clean clone of ``922e532`` beside the lock, its ``build`` a link to run
21's build folder (the flow's stages of ``f7fe23a``, built from an empty
folder, and the ECO's route of ``408f46b``), with an empty HOME:
``make signoff NUM_CORES=8 ECO_CORES=14 SIGNOFF_JOBS=6``, from 16:30 to
17:41 UTC. ``flow/scripts/stage_stamps.py`` kept stages 1 to 6, since no
input of theirs differs in content, and ``make eco`` kept the ECO's routed
database, since the key of its inputs was the one written for it in run 22
(``eco: inputs unchanged (key add76b1a...), 7_eco.odb kept``). ``make
eco-vt`` then swapped the same 34 cells to SLVT in the same 37 tries as in
run 22, with the same figures of our STA (hold -7.30 to +1.71 ps at FF,
setup -18.96 to +3.09 ps at SS; mode shift: hold +5.70 ps, setup +723.99
ps), and wrote the final report and GDS of the swapped database.

``signoff run signoff/prach.toml -j 6 --release`` ran from the same clone
with a folder of its own (``--out``), after ``signoff run --record`` and
beside our own checks, from 17:10 to 17:38 UTC.

Sign-off
--------

``reports/run23_signoff.txt`` (``--record``) and
``reports/run23_release.txt`` (``--release``):

.. code-block:: text

   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

``--record`` wrote the figures to ``runs/signoff.csv``; with ``--release``
the ``record`` item compares them, and passed 16 of 16.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Item
   * - Setup at SS, worst
     - +3.2 ps, ``u_report.m_axis_rpt_tdata[9]_reg`` to ``m_axis_rpt_tdata[9]``
       (register to register: +5.4 ps, into ``u_acc1`` ``wdata_in[41]``)
     - ``slack``
   * - Hold at FF, worst
     - +1.7 ps, ``u_ingest.tlast_q_reg`` to a scan input of
       ``u_transform.u_reference``
     - ``slack``
   * - Hold of the outputs at FF
     - +16.4 ps, ``m_axis_rpt_tdata[3]``
     - ``slack``
   * - Clock sink slew at TT
     - 59.84 ps at ``u_ingest.word_data[3][109]_reg/CLK``, limit 60 ps
     - ``clocks``
   * - Port register skew at SS
     - 24.8 ps, limit 47.05 ps
     - ``clocks``
   * - Routing
     - 0 violations, 0 opens, 309,489 um of wire
     - ``routing``
   * - DRC
     - 0 violations beside the kit's 38,489 stock markers (71 of 352 windows)
     - ``drc``
   * - Power, IR drop
     - 83.95 mW at TT; 1.63% (11.4 mV, VSS), VDD 1.58%
     - ``power``, ``ir``
   * - Mutants, coverage
     - 30 of 30 and 19 of 20 in control (mutant 110 survives, argued in
       ``doc/verification.rst``, section Mutants); 100% of lines and branches
     - ``mutants``, ``coverage``
   * - Cells, area
     - 51,211 synthesized; 9,171.75 um2 of standard cells
     - figures

Our own checks
--------------

All in the same ``make signoff``, on the swapped database and the views
written from it:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 23
   * - ``make views``
     - 12 files
   * - ``make clock-final`` (views' SPEF; ``reports/run23_clock_slow.txt``,
       ``reports/run23_clock_fast.txt``)
     - pass: ``clk`` SS 291.1 to 348.6 ps, skew 57.5 ps; FF 187.3 to
       229.3 ps, skew 42.0 ps; ``ring_clk`` SS 112.3 to 136.9 ps, FF 66.7
       to 79.2 ps
   * - ``make views-check`` (``reports/run23_views_check.txt``)
     - 87 of 87
   * - ``make lef-pins``
     - pass, outline and every signal pin equal to release 1.1's
   * - ``make spine-window`` (``reports/run23_spine_window_slow.txt``,
       ``reports/run23_spine_window_fast.txt``)
     - pass: SS 329.3 to 359.5 ps (setup of ``m_axis_rpt_tdata[9]`` and of
       ``m_axis_rpt_tready``), FF 158.2 to 366.3 ps (hold of
       ``s_axis_ing_tdata[64]`` and of ``m_axis_rpt_tdata[3]``)
   * - ``make cell-report`` (``reports/run23_cells.txt``)
     - pass: SLVT 1.13% of standard cells (757 of 67,080), utilization
       45.89% at the floorplan and 51.74% final
   * - ``make spare-report`` (``reports/run23_spares.txt``)
     - pass: 49 groups of 17 cells, worst reach 19.3 um
   * - ``make port-registers`` (``reports/run23_port_registers.txt``)
     - pass: 84 of 84 outputs driven by one flop through buffers and
       inverters only, ``s_axis_ing_tready``, ``m_axis_rpt_tvalid`` and
       ``m_axis_rpt_tlast`` among them
   * - ``make scan-sim``
     - pass, 17 chains on the final netlist
   * - ``make xsim``
     - pass

``make picture-final`` on run 23's database draws a picture equal byte for
byte to run 21's (``img/run21_final.png``): the swaps change no cell's place,
size or class in the picture.

Weaknesses
----------

- The build folder was kept: stages 1 to 6 come from run 21's build of
  ``f7fe23a`` from an empty folder and the ECO's route from ``408f46b``.
  They are taken as this commit's because the stamps and the ECO's key
  compare the content of every input, not because they were built again
  in this run. Run 24 (``run24_release_2.0_rebuild.rst``) then built
  ``922e532`` from an empty folder to the same final DEF, netlist and SPEF.
- Two buffers high in the register clock tree were swapped to SLVT to mend
  one RAM data pin's hold (run 22), which raised the skew at SS from 47.9 to
  57.5 ps (limit 80 ps).
- The clock sink slew at TT is 0.16 ps inside the limit and the worst
  hold at FF 1.7 ps: any later change to the layout may undo either.
- The router's own checker reads 603 violations on the base's routed
  database on which the route had ended with none (run 22), so the ECO
  routes every net again.
