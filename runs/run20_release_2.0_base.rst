Run 20: a release run of 2.0 to the routed base, stopped in the ECO
===================================================================

A clone of ``f27319d`` beside the lock, with an empty build folder, started
``make signoff NUM_CORES=8 SIGNOFF_JOBS=5`` at 16:51:27 UTC. The flow went
from synthesis to the final report and GDS of the routed base without a
stop. The ECO then ran its steps up to the route, and the run was stopped at
20:23 UTC as the ECO's detailed route began: on this machine the ECO's full route
would have ended near 22:20 UTC and the sign-off run after it near 23:00,
past the point where the session has to land. ``signoff run --record`` and
``--release`` therefore did not run, and release 2.0 is not signed off by
this run.

Instead, sign-off's ``slack``, ``electrical`` and ``clocks`` checks, our
clock reports, the spine window and ``make eco-vt`` ran on the routed base
(``results/asap7/prach/base/6_final.odb`` with the flow's SPEF), in folders
of their own. They show what the next release run has to change.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
     - Run 18
   * - synthesis and outline report
     - 16:55:30
     - 4.0
     - 3.8
   * - floorplan, pins from ``flow/pins/release_1_1.txt``
     - 16:58:18
     - 2.8
     - 1.6
   * - placement, 49 spare groups, scan stitch
     - 17:21:40
     - 23.4
     - 15.8
   * - clock tree
     - 17:33:50
     - 12.2
     - 9.1
   * - global route (0 overflow)
     - 17:53:33
     - 19.7
     - 15.5
   * - detailed route (15,826, 1,811, 1,034, 36, 7, 7, 0 violations) and fill
     - 20:08:00
     - 134.5
     - 70.7
   * - final report and GDS
     - 20:14:18
     - 6.3
     - 5.0

The stages up to global route repeated run 19's logs (same figures) at 8
threads. This machine took 1.3 times run 18's time for the stages before
the route and 1.9 times for detailed routing. At that pace the ECO's full
route (65 minutes in run 18) takes about two hours, and one clean ``make
signoff`` with it about six.

The routed base
---------------

``signoff run signoff/prach.toml -D results=build/flow-run/results/asap7/prach/base
-j 4 --only slack,electrical,clocks --out build/signoff-base``
(``reports/run20_base_signoff_partial.txt``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 334 s
   FAIL  slack        33 of 36 items passed, 335 s
         fail hold/func/FF: -0.000802 ns, u_ingest.tlast_q_reg/QN to
              u_transform.u_reference.g_stream[2].g_position[0].delta[4]_reg/SI; 1 of 19822 endpoints miss
         fail output_hold/func/FF: -0.008903 ns, u_core_reset_sync.data_out_reg/QN to
              m_axis_rpt_tvalid; 4 of 101 endpoints miss, by 0.02093 ns in all
         fail hold/shift/FF: -0.000802 ns, the same scan link
   PASS  clocks       16 of 16 items passed, 689 s
   figures: period_ns=0.941 setup_slack_ns=0.008812 hold_slack_ns=-0.008903

Setup passes at both corners: the worst at SS is +8.8 ps,
``m_axis_rpt_tready`` to ``u_report.count[4]_reg`` (timing tables of that
run). The four output misses at FF are ``m_axis_rpt_tvalid`` -8.9 ps,
``m_axis_rpt_tdata[26]`` -5.7, ``[62]`` -4.6 and ``[38]`` -1.7 ps.

- Slew: the 10% slew margin of the flow's ``repair_design`` (``6211b76``)
  removed run 18's 25 slew misses at FF; ``electrical`` passes.
- Clock: ``make clock-reports`` on the base passes at both corners
  (``reports/run20_base_clock_slow.txt``, ``..._fast.txt``): ``clk`` late
  arrivals 307.9 to 348.5 ps at SS (skew 40.6 ps, latest at
  ``u_report.entries[*]_reg``), 188.0 to 227.3 ps at FF (skew 39.2 ps);
  ``ring_clk`` 117.8 to 135.2 ps and 70.9 to 78.5 ps. Run 18's miss (354.0
  ps, skew 78.8 ps) was read after its ECO, which had removed 11 pads and
  routed every net again; this run's base, before any ECO, is inside both
  limits.
- Spine window (``reports/run20_base_spine_window_*.txt``): SS passes,
  318.8 to 358.8 ps (``m_axis_rpt_tdata[30]`` setup, ``m_axis_rpt_tready``
  setup); FF fails, 153.5 to 341.1 ps, bound by the hold of
  ``m_axis_rpt_tvalid``, which needs about 14 ps more at a 355 ps spine.
- ``make eco-vt`` on a copy of the base (``reports/run20_base_eco_vt.txt``)
  swapped 12 SLVT cells to LVT: ``m_axis_rpt_tdata[26]`` -5.71 to -4.50 ps,
  ``[62]`` -4.57 to -3.18, ``[38]`` -1.75 to -0.37; ``m_axis_rpt_tvalid``
  and the scan link have no SLVT cell with an LVT twin on their paths.

The ECO up to its route
-----------------------

The ECO's log up to the route (``reports/run20_eco_log.txt``): no clock net
over the sink slew limit; 31 gate pads removed in the first round above
pins later than 340 ps on the extracted SPEF, 12 kept above registers at
data ports, none found in the second round (394 pins still later than
340 ps, the latest 347.9 ps, with the moved pins' nets unextracted); 601
hold cells in the first round of hold repair (run 18's ECO: 226 with HB
cells, 270 without), where the removed pads had moved 31 groups earlier;
51 output buffers. ``m_axis_rpt_tvalid`` ended at -8.3 ps against the
flow's margin, with no pin on its path holding 30 ps of setup for a buffer,
and nine other outputs stayed below that margin by up to 5.4 ps.

What it shows
-------------

- The routed base already meets the clock limits, the slew limits and
  setup. The ECO's pad removal and full route are not needed for the
  clock, and moved 31 groups for nothing: the pad search should act only
  on pins over the limit itself.
- What is left are five hold endpoints at FF, four of them outputs, and the
  spine window at FF, all on the report outputs. ``m_axis_rpt_tvalid`` is
  the binding one: its worst hold path starts at
  ``u_core_reset_sync.data_out_reg`` and runs through the core reset's
  fanout to the output's gate, and no pin on it holds the 30 ps of setup at
  SS (5 ps of margin and 25 ps for the buffer) that step 2b asks for; run
  18's worst setup miss at SS was on the same path. The setup of that path
  on this base was not read pin by pin.
- A handful of hold buffers needs no full route. On this machine the full
  route alone takes about two hours, which leaves no room for a release run
  inside a session.

A light ECO, tried after the run
--------------------------------

A scratch copy of ``eco.tcl`` (not committed) ran on the routed base with
the pad search at 350 ps, the limit itself, and routed again only the nets
whose pins changed or that reach a new or moved cell. It removed no pad
(latest pin 348.5 ps), added 29 hold cells in one round and 51 output
buffers, and left ``m_axis_rpt_tvalid`` at -8.3 ps and nine other outputs
below the 5 ps margin, as the release ECO did: 81 cells new or moved and
162 nets to route again. Its detailed route found 0 violations in the
first tenth of its first pass and 971 by 80% of it, 40 minutes after the
trial began, and was still running when the session landed; whether such a
route converges on this database is not known.

Not run: the ECO's route and everything after it in ``make signoff``
(``make eco-vt`` on the ECO's database, ``signoff run --record``, the views
and their check, ``make lef-pins``, the cell and spare reports, the scan and
four-state simulations) and ``signoff run --release``.

Picture: ``img/run20_base_final.png`` (``make picture-final`` on the base
database, spares in magenta).
