Run 10: timing views that agree with sign-off
=============================================

Run 10 is ``make views``, ``make clock-reports`` and ``make views-check`` of
commit ``a061b3a`` on run 9's final database and sign-off output (release
1.0, ``4046ebb``). The layout was not built again. The views check of
release 1.0 passed, but only under a tolerance of the clock port's driver
plus 12 ps, and inside it the models promised more slack than the block
has:

.. code-block:: text

   WORST slow setup: +29.0 ps at m_axis_rpt_tready (model 33.3, sign-off 4.3)
   WORST slow hold: +19.8 ps at s_axis_ing_tdata[65] (model 100.8, sign-off 81.1)
   PASS compare/fast/hold/clk_out: 67 ports, 0 beyond 28.2 ps; model minus sign-off +8.3 (m_axis_rpt_tdata[37]) to +8.3 ps (m_axis_rpt_tvalid)

Causes
------

Four causes were found, each by timing the same port both ways.

- ``write_timing_model`` ran without the SDC's derates, so a setup arc
  lacked the 5% on the data path and on the capture clock.
- Its arcs start from an ideal ramp at the pin. Into the long wire of the
  ``clk`` pin, an ideal ramp of 51 ps gives a sink 331.8 ps late, while the
  SDC's ``BUFx4_ASAP7_75t_L`` gives 346.3 ps. Its delay of 28.8 ps shows on
  the pin, but the ramp loses 8.7 ps on the wire and more in the first
  buffer. No pin-referenced arc can hold both, so the tables are shifted to
  what a timer computes for that driver into the pin capacitance.
- A port delay with a reference pin takes the pin's late arrival on setup
  paths and its early arrival on hold paths, at outputs too. The old
  check's arithmetic counted outputs from the mean arrival.
- A load set after OpenSTA first reduced the parasitics reaches no delay
  until the SPEF is read again. At ``scan_out[6]`` a 5 fF load gave 465.5 ps
  set late and 482.4 ps set before the first timing (sign-off's figure).
  The characterization reads the SPEF again after each load.

Fix
---

The corner step of ``flow/scripts/write_views.tcl`` now characterizes the
models itself (integration notes, Timing views) and ``make views-check``
times them in a harness and compares with sign-off port by port (integration
notes, Views check). The clock report adds early arrivals and the reference
pins, and ``make clock-final`` runs before ``make views-check`` in ``make
signoff``.

Results
-------

``make views-check`` (``runs/reports/run10_views_check.txt``, clock reports in
``run10_clock_slow.txt`` and ``run10_clock_fast.txt``):

.. code-block:: text

   PASS compare/slow/setup/clk_in: 148 slacks, harness minus sign-off -0.0 (s_axis_ing_tdata[15], worst) to +0.6 ps (scan_in[5], worst); bounds +2.0 optimistic, -3.0 pessimistic
   PASS compare/slow/hold/clk_in: 148 slacks, harness minus sign-off -2.2 (s_axis_ing_tvalid, worst) to +0.0 ps (scan_in[6], worst); bounds +2.0 optimistic, -3.0 pessimistic
   PASS compare/fast/hold/clk_out: 150 slacks, harness minus sign-off -0.0 (m_axis_rpt_tdata[7], clk_mean_out) to +0.0 ps (m_axis_rpt_tdata[15], clk_spine); bounds +2.0 optimistic, -3.0 pessimistic
   PASS lib/slow/clk/max_clock_tree_path: 325.5 ps at 46.1 ps slew; clock report 346.3 less the harness driver's 20.8 = 325.5 ps (+0.0, bound 1 ps; rise edge, the fall table is not compared)
   views-check: PASS, 59 checks passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Model minus sign-off (ps)
     - Release 1.0 (run 9)
     - Run 10
   * - setup, inputs, SS
     - +10.3 to +29.0
     - 0.0 to +0.6
   * - setup, outputs, SS
     - -19.2 to -8.9
     - 0.0 to +0.6
   * - hold, inputs, SS
     - +2.0 to +19.8
     - -2.2 to 0.0
   * - hold, outputs, FF
     - +8.3
     - 0.0
   * - ``max_clock_tree_path`` of ``clk`` at SS against the clock table
     - 333.0 against 346.3 (different basis)
     - 325.5 with a 20.8 ps driver, 346.3 in all

The +0.6 ps on the 32 scan ports of ``clk`` is the budget: the harness takes
40% of the period (376.4 ps) and ``func.sdc`` 377 ps. The -2.2 ps is
``s_axis_ing_tvalid``, whose worst hold register sign-off lists under
another input. The output arrivals of both views agree with the flat layout
within 0.1 ps at 1, 5 and 20 fF at both corners.

The check failed on a copy of the four models with every delay and
constraint table lowered by 3 ps: ``views-check: FAIL, 22 checks passed, 37
failed``, with every setup group at +3.0 to +3.6 ps and every clock tree
path 3.0 ps low.

Not done here
-------------

The layout was not rebuilt, and ``make signoff`` did not run on
``a061b3a``. The shift makes the tables exact for the SDC's driver and
5 fF; another driver reads the ramp characterization around it, which no
check compares with sign-off. The fall tables of the clock tree paths are
written but not compared.
