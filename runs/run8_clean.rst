Run 8: make signoff from a clean checkout, the ECO routed in full
=================================================================

Run 7's ECO had no result: its incremental routing stopped on DRT-1231 and
then left 1,022 violations (``run7_tree.rst``). This record covers the two
routing changes of the ECO that followed, run on run 7's final database and
then on run 8, a clean checkout of the head built by ``make signoff`` at
8 threads in an empty build folder, and the threshold-voltage step that
mended the one hold miss left.

Second ECO try on run 7 (``91cd5bf``)
-------------------------------------

Every signal net lost its wires and was routed again from its guides; the
clock nets kept theirs unless their pins had changed (7 of 1,904). The
router converged as the flow's full route had (17,891, 2,196, 1,523, 51, 2,
2, 0 violations), and the ECO's checks passed. Sign-off then found the clock
port open:

.. code-block:: text

   FAIL  lvs          fail opens: 1 of 66622 nets open: clk (port clk on M5 at 106.716 0.096 um does not reach clkbuf_0_clk/A)
   FAIL  routing      fail opens: 1 of 66620 signal nets open: clk (...)
   FAIL  parasitics   1 of 66588 loaded nets have no or partial parasitics (unrouted or open?): clk
   OPEN  slack        setup/func/SS -0.019953 ns, m_axis_rpt_tready to u_report.count[4]_reg/D
                      output_hold/func/FF -0.01785 ns, 66 of 101 endpoints

The router had moved the kept net from the port to the root buffers and
rerouted it between the two buffers only. The definition of the net in the
final DEF lost every shape between the port (y = 0.1 um) and y = 75 um. Without that
wire the port's load fell from 11.9 fF to 3.3 fF and ``clk (in)`` from 23.8 ps
to 5.1 ps, so the registers were clocked 27 ps early: setup from the
input ``m_axis_rpt_tready`` and hold on the report outputs failed for that
reason alone. Excerpt: ``reports/run7_eco2_signoff.txt``.

Changes (``ddd09f5``):

- Every signal and clock net loses its wires and is routed again from its
  guides, as in the flow's own route, which had connected every port.
- The ECO fails when a port's net has no wire point on the port's pin. On
  the database above this check names ``clk``, and on run 7's final
  database before the ECO it names none. It finds a missing port
  connection, not every open; sign-off's ``lvs`` and ``routing`` judge the rest.

Run 8: clean checkout of ``ddd09f5``
------------------------------------

A clone of ``ddd09f5`` with an empty ``build/`` ran ``make cts`` and the
global route, waited for run 7's router to end (two routers do not fit in
the machine's memory), then ran ``make signoff``. The logs of every stage
from synthesis to the final report equal run 7's apart from paths and
times (the odb files differ in their embedded paths), so run 7's
placement, tree and routing are reproduced from committed files. Detailed
route took 64 minutes.

.. code-block:: text

   ECO:   pad clkpad_gate_1_115 removed (latest pin below it 353.5 ps)
   ECO: 7 balance pads removed above pins later than 345 ps
   setup repair     final | ... | 5.261 | ... u_transform.u_reference.phase[2][21]_reg/D
   ECO: hold repair added 182 cells
   ECO: 183 cells new or moved; 66620 signal and clock nets routed again
   [INFO DRT-0199]   Number of violations = 16798.  (then 1,710, 1,080, 14, 0; 51.5 minutes)
   ECO: every port is reached by its net's wire

``signoff run`` (``-j 5``) on the ECO's layout:

.. code-block:: text

   SIGNOFF OPEN prach (not signed off): 27 passed; open: slack
   fail output_hold/func/FF: -6.1e-05 ns (at least 0), u_report.m_axis_rpt_tdata[4]_reg/QN to m_axis_rpt_tdata[4]; 1 of 101 endpoints miss

Setup at SS was +2.54 ps. Our own checks passed (``make signoff`` printed
``all steps passed`` although sign-off was open, see below): clock SS 301.3
to 346.3 ps (skew 45.0 ps), FF 186.9 to 224.0 ps (skew 37.1 ps), SLVT
0.83% of 66,328 standard cells, utilization 45.83% to 51.50%, scan shift
through 17 chains and the four-state simulation on the ECO's netlist, and 10
views. ``make signoff`` took 164 minutes after the global route (10 of them
to redo it, as its stamp had not been recorded by the separate call).

The missing hold is 0.06 ps on an output whose path holds eleven hold
buffers and one SLVT inverter (``_66217_``); the ECO's hold repair had
judged the outputs on the parasitics before its route, with about 5 ps
against ``func.sdc``.

Threshold-voltage step (``462e0eb``)
------------------------------------

``make eco-vt`` (``flow/scripts/eco_vt.tcl``, run by ``make eco`` after the
final report of the ECO) reads the ECO's final database and SPEF with
``func.sdc``, and for each endpoint within 2 ps of hold at FF swaps the SLVT
cells of its worst path for the LVT cell of the same function, where size
and pin shapes are equal, so that no wire changes. A swap that would leave
setup below zero and worse than before is taken back. On run 8 it read the
same -0.06 ps as sign-off:

.. code-block:: text

   ECO VT: 7 endpoints below 2 ps of hold slack at the fast corner (func.sdc)
   ECO VT:   m_axis_rpt_tdata[4]: hold -0.06 -> 1.34 ps, worst setup 2.54 ps, LVT for _66217_
   ECO VT:   m_axis_rpt_tdata[37]: hold 1.10 -> 7.46 ps, worst setup 2.54 ps, LVT for u_report.m_axis_rpt_tdata\[37\]_reg, hold13518
   ECO VT: 3 cells swapped from SLVT to LVT

(The commit message says 4 cells: the test run before it listed
``hold13518`` twice.) The other five endpoints within 2 ps have no SLVT cell
on their paths.

``make signoff`` printed ``all steps passed`` with ``SIGNOFF OPEN``,
because ``signoff run`` returns 0 when every miss is in ``signoff/pending``.
The ``signoff-run`` step now fails unless the output holds ``SIGNOFF
PASS``; on run 8's output above it stops with ``not SIGNOFF PASS``.

Sign-off after ``make eco-vt``
------------------------------

The first ``signoff run`` after the swap passed all 36 slack items and
failed only on the ``prach:slack`` row of ``signoff/pending``, which the
command asked to remove (it was stopped there). With the rows removed
(``89e9955``, the list is empty) the whole run in both modes, ``-j 5``,
took 23 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 196 s
   PASS  drc          3 of 3 items passed, 1249 s   (38,376 markers in 17 stock rules, not judged; 71 of 352 windows)
   PASS  mutants      2 of 2 items passed, 1371 s
   figures: ... power_mw=84.09 period_ns=0.941 setup_slack_ns=0.002539 hold_slack_ns=0.000224 ...
   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks on the same layout (``make views clock-final cell-report
scan-sim xsim``, all passed):

.. code-block:: text

   clk       late  SS  9034 flops  16 macro pins  301.3  327.6  346.3  45.0  PASS
   clk       late  FF                             186.9  204.8  224.0  37.1  PASS
   ring_clk  late  SS   139 flops                 134.6  140.1  156.5  21.9  PASS
   SLVT share  0.83% of standard cells (550 of 66,328)
   utilization 45.83% at the floorplan, 51.50% final
   SCAN SIM PASS: 17 chains
   XSIM PASS: no control output unknown after reset
   views: PASS, 10 files in build/views

Records: ``reports/run8_signoff.txt`` (this run), ``reports/run8_eco_signoff.txt``
(before ``make eco-vt``), ``reports/run8_final_clock_slow.txt``,
``run8_final_clock_fast.txt``, ``run8_final_cells.txt``, the picture
``img/run8_final.png`` and ``signoff.csv``.

What this run leaves open:

- ``make signoff`` ran uninterrupted for ``ddd09f5`` only; ``make eco-vt``
  and the steps after it ran on the same build folder with the scripts of
  ``462e0eb`` and the pending list of ``89e9955``. The stages before the ECO
  are unchanged in content since ``ddd09f5``.
- Hold at FF on the report outputs is +0.2 ps at the worst (seven outputs
  within 2 ps, five of them with no SLVT cell on their paths), against the
  spine's latency assumed at 350 ps (design review F1). The ECO's hold
  repair judges them on the parasitics before its own route, which it then
  replaces; the 5 ps margin was not enough for one output.
- Setup at SS is +2.5 ps.
- The ECO's full route costs about 52 minutes each time, against 15 to 30
  for the incremental attempts that failed.
