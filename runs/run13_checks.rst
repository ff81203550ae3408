Run 13: the checks added after release 1.0.1, on its layout
===========================================================

Commit ``84151b6`` adds to our own checks after release 1.0.1 and changes no
layout script. A clean clone of it ran ``make views``, ``make clock-final``
and ``make views-check`` on run 12's final database and sign-off output,
with ``REPORT_THREADS=4``, from 14:27 to 14:48 UTC beside run 12's sign-off.
The Liberty views, LEF and netlist it wrote equal run 12's apart from the
path in their first line.

What is new
-----------

- The views check times the data inputs with other drivers
  (``BUFx2_ASAP7_75t_L`` and ``BUFx12f_ASAP7_75t_L``, and the SDC's
  ``BUFx4_ASAP7_75t_L`` as the baseline), in the harness and in the flat
  hand-off netlist with the corner's SPEF and ``func.sdc``. Each input's
  worst setup and hold slack of the two are compared with the bounds of the
  sign-off comparison (+2 ps optimistic, -3 ps pessimistic).
- The clock report adds the falling edge at the clock sinks, and the views
  check compares the fall tables of ``max_clock_tree_path`` and
  ``min_clock_tree_path`` within 1 ps, as it does the rise tables.
- The clock report compares the hand-off SDC's fixed reference pins with the
  pins that the SDC picks at one corner, as sign-off does.
- The clock report lists the clock gates' CLK pins with the largest slew,
  which sign-off's clock-pin check does not count (design review C1).
- The clock, cell and spine window reports share one procedure for their
  result lines and file (``report_util.tcl``). On run 9's database their
  output did not change apart from paths.

Results
-------

``views-check: PASS, 87 checks passed, 0 failed``
(``reports/run13_views_check.txt``). The 59 items of run 12 are unchanged apart
from the words on the fall table in the 16 rise items.

.. list-table::
   :header-rows: 1

   * - Driver on the data inputs
     - Setup, harness less flat (SS / FF, ps)
     - Hold, harness less flat (SS / FF, ps)
   * - ``BUFx4_ASAP7_75t_L`` (SDC)
     - -0.0 to +0.6 / -0.0 to +0.6
     - -0.0 to +0.0 / +0.0 to +0.0
   * - ``BUFx2_ASAP7_75t_L``
     - -0.1 to +0.6 / -0.3 to +0.6
     - -0.1 to +0.1 / -0.0 to +0.4
   * - ``BUFx12f_ASAP7_75t_L``
     - -0.4 to +0.7 / +0.0 to +1.3
     - -0.1 to +0.1 / -0.8 to +0.0

The +0.6 ps on the scan inputs is the budget rounding (376.4 against 377
ps). The largest difference away from the SDC's driver is ``m_axis_rpt_tready``
with ``BUFx12f`` at FF: +1.3 ps on setup and -0.8 ps on hold. With the
SDC's driver, the flat netlist gives the hold of ``s_axis_ing_tvalid``
exactly as the harness does, where sign-off's listing gives 2.2 ps less
(integration notes, Views check).

Clock tree paths, falling edge (ps; the rise figures are run 12's):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Fall driver, early and late
     - ``min_clock_tree_path`` fall
     - ``max_clock_tree_path`` fall
     - Report, earliest early and latest late
   * - ``clk``
     - SS
     - 15.5, 18.6
     - 248.5
     - 352.8
     - 264.0, 371.4
   * - ``clk``
     - FF
     - 8.6, 10.2
     - 156.5
     - 225.8
     - 165.0, 236.0
   * - ``ring_clk``
     - SS
     - 12.7, 15.7
     - 108.9
     - 145.6
     - 121.6, 161.3
   * - ``ring_clk``
     - FF
     - 7.1, 8.8
     - 65.7
     - 85.4
     - 72.8, 94.1

All 16 fall items agree within 0.1 ps.

Reference pins of ``prach_func.sdc`` against the corner's own (early and
late arrival of the fixed pin less that of sign-off's pin):

.. code-block:: text

   slow  clk       u_doppler.earlier[23][29]_reg/CLK  -0.33  +0.30   (sign-off: u_transform.lane_sample[0][31]_reg/CLK)
   slow  ring_clk  u_ring.in_data[5]_reg/CLK          +0.60  -0.40   (sign-off: u_ring.roots[30]_reg/CLK)
   fast  clk       u_doppler.earlier[23][29]_reg/CLK  -0.57  +0.71   (sign-off: u_doppler.phase_row[4][21]_reg/CLK)
   fast  ring_clk  u_ring.in_data[5]_reg/CLK          +0.28  -0.48   (sign-off: u_ring.status_strobe_overrun_reg/CLK)

Clock gates' CLK pins, largest slew: 23.8 ps at SS and 15.3 ps at FF, both
at ``_87544__split1``, of 122 gates (``reports/run13_clock_slow.txt``,
``_fast.txt``).

Commit ``e4c1e97`` then moved the OpenROAD runs of the harness and the flat
timing into one procedure. The check of ``e4c1e97`` on this run's views and
run 12's sign-off output printed the same 87 items line for line.

Seen to fail
------------

The same checks were run on views of ``8f23ad9`` and ``84151b6`` written on
run 9's database, which equal run 12's. On a copy of the models with every
delay and constraint table lowered by 3 ps, all six driver items at SS
failed (+2.6 to +3.7 ps) and all eight fall items at SS failed by 3.0 ps.
The clock report failed when given ``func.sdc`` as the hand-off SDC ("gives
clk 0 reference pins"). The new guards of the clock gate section (no gate,
no CLK pin, no slew) were not seen to fail.

Not done here
-------------

These checks are not part of release 1.0.1: its ``make signoff`` ran the
scripts of ``d86643a``. No driver weaker than ``BUFx2`` or load outside 1
to 20 fF was tried, and the gate slews are reported, not held to a limit.
