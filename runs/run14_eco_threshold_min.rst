Run 14: the THRESHOLD_MIN ECO on release 1.0.1's database
=========================================================

The ECO's patches, ``signoff/prach_eco.toml``, make targets and scripts that
this record runs left the head with release 2.0, which holds THRESHOLD_MIN
in its RTL. They are in release 1.1's commit, ``728c1a1``, and the commits
before it.

The release 1.1 ECO (``doc/eco_threshold_min.rst``) ran on a copy of run
12's ``eco`` variant, release 1.0.1's final database after ``make eco-vt``,
in a build folder of its own, stage by stage (``make eco-synth``,
``eco-cones``, ``eco-place``, ``eco-route``, ``eco-route-full``,
``eco-finish``). The base was not built again: run 12's database is the one
that a clean ``make signoff`` repeats. This record covers the attempts that
decided the ECO's steps. None of them is signed off.

Patch
-----

``eco_cones.py`` found the 24 new registers, took the 19 changed ones from
``eco/threshold_min/changed_registers.txt``, and cut their cones at 313 nets
of the start database, which left 724 gates. Without the cut the cones held
1,190 gates, as they copied the ring's read multiplexer and the detector's
limit compares whole.

First try: the kept nets were named after gates of release 1.0.1's netlist,
and the placement script looked them up among the new gates first, whose
names the patched netlist numbers from the same counter. 21 new gates
therefore read another new gate instead of the kept one. The full route
was clean, but sign-off found it at once:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
           fail registers: 20 of 9200 registers' next states differ from the synthesised netlist: u_detector.above[0]_reg, ...
   FAIL  gatesim      12 of 24 items passed
           fail final/test=workload: ... ERROR 337.313 ns [workload]: register 00 reads 505a, expected 5052 under mask ffff (ID)

A kept net now always names a gate of the start database. On the placed
database of the fixed script (473 gates removed instead of 515, since the
kept gates stay), sign-off's equivalence check passes:
``PASS equiv 6 of 6 items passed``.

Held route
----------

The 1,394 nets that gained or lost a pin were routed in a scratch session
from the DEF, with the 65,501 other nets held as special wires of their
exact shapes (``flow/scripts/eco_route_held.tcl``). The router's count fell
and then stayed high, so both attempts were stopped:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Violations after each iteration
   * - first script (1,389 nets)
     - 5,391, 2,229, 1,870, 1,361, 1,157, 1,057, 983, 900, 871, 856
   * - fixed script (1,394 nets)
     - 5,577, 2,402, 2,359, 1,577, 1,427

After one iteration the router's report held 2,402 markers: 1,084
``Lef58EolKeepOut``, 773 ``Short``, 209 ``Metal Spacing``, 207
``Lef58SpacingEndOfLine``, 93 ``Lef58CutSpacingTable`` and 36 others, 1,361
of them on M2, between the new wires and held ones such as
``srcs: net:_33373_ net:tmin85501_Y``. On three small cases (17 to 85 nets,
new buffers in fill sites with no M2 above them) the same script reached 9,
0 and 0 router violations, but the router's checker on the spliced database
then found corner-spacing and end-of-line markers against held wires that the
scratch session had not seen, and sign-off's ``routing`` check failed one
such case with 5 ``Corner_Spacing`` markers on M3. The router of this
OpenROAD does not judge its new wires against special wires as it does
against regular ones, so the held route cannot be made clean here. The script
fails without writing a database when any marker is left, and the ECO falls
back to the full route (design review E3).

Full route
----------

``flow/scripts/eco_route_full.tcl`` takes every signal and clock wire away
(66,853 nets on the first try) and routes them again from new guides:
16,878, 2,542, 1,570, 70, 16, 2, 2, 0 violations, about 75 minutes at 8
threads, every port reached. On the first try's layout (with the wrong
connections above) sign-off gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (run 12)
     - ECO, first try
   * - setup at SS
     - +2.5 ps
     - -47.2 ps (9 endpoints), ``product[3]`` to ``above[4]``
   * - hold at FF
     - +0.2 ps
     - -21.6 ps (113 endpoints), ``peak_lag[7]`` to ``list_lag[0][7]``
   * - hold at TT
     - met
     - -11.8 ps (39 endpoints)
   * - slew at SS
     - met
     - 39 pins over 320 ps, at new gates
   * - routing, DRC, LVS
     - pass
     - pass
   * - cells added, removed, moved
     -
     - 748, 515, 0 (fill not counted)
   * - nets rerouted (sign-off's count)
     -
     - 36,367

The setup miss is the copied limit compare of the detector, whose new gates
were sized on placement estimates that proved 60 ps optimistic. The hold
misses are on paths of release 1.0.1 that the ECO did not touch: the full
route moved their wires and the clock wires, and the margins of run 12's
hold repair did not cover it.

Second try: full route from guides
----------------------------------

The fixed script takes the global router's state before its first edit and
routes every signal and clock net again with ``global_route
-end_incremental``, so the 65,501 untouched nets keep their guides, as in
the closure ECO (commit ``ca06222``, ``make eco-apply``). The router went
17,522, 1,834, 1,140, ..., 3, 3, 0 violations in 56 minutes at 8 threads,
every port reached; ``make eco-finish`` placed 1,074 fill cells in the open
sites and ``make eco-tmin-vt`` found no SLVT cell to swap. ``signoff run
signoff/prach_eco.toml`` on that database (16 minutes at ``-j 7``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 92 pins over; worst tmin86065/B2 0.3858 ns (at most 0.32), tmin66034/A 0.3858 ns (at most 0.32)
   FAIL  slack        31 of 36 items passed
           fail setup/func/SS: -0.077806 ns (at least 0), u_detector.product[9]_reg/QN to u_detector.above[7]_reg/D; 8 of 19849 endpoints miss, by 0.1846 ns in all
           fail hold/func/FF: -0.019101 ns (at least 0), u_ring.u_config.captured_threshold_min[4]_reg/QN to u_ring.u_config.cfg_threshold_min[0]_reg/SI; 1 of 19757 endpoints miss, by 0.0191 ns in all
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF FAIL prach_eco (not signed off): 27 passed; failed: slack, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (run 12)
     - First try (new guides)
     - Second try (guides kept)
   * - setup at SS
     - +2.5 ps
     - -47.2 ps, 9 endpoints
     - -77.8 ps, 8 endpoints, all ``above[i]``
   * - hold at FF
     - +0.2 ps
     - -21.6 ps, 113 endpoints
     - -19.1 ps, 1 endpoint (a new scan link)
   * - slew at SS
     - met
     - 39 pins over
     - 92 pins over, all at new gates
   * - cells added, removed, moved
     -
     - 748, 515, 0
     - 748, 473, 0
   * - nets rerouted (sign-off's count)
     -
     - 36,367
     - 24,464
   * - power, IR drop
     - 84.09 mW, 1.63%
     -
     - 84.11 mW, 1.63%
   * - equivalence, gate-level bench, frozen, routing, DRC, LVS
     - pass
     - equiv and gatesim fail (fault above)
     - pass

Keeping the guides settles the paths that the ECO does not touch: the
report outputs hold +1.6 ps at FF under ``func.sdc``, and only new logic
misses. The setup misses start at ``product`` and ``list_key`` flops and at
gates of release 1.0.1 that now drive 11 to 21 new pins each besides their
own loads (an INVx1 of ``product[9]`` reaches 244 ps of slew). The
applied copies drive 13 to 17 compare pins across the die from beside the
other applied registers, so their slew reaches 386 ps. The hold miss is the
scan link from a captured copy, clocked behind the capture gate, into an
applied copy on the free clock.

``img/run14_eco_threshold_min.png`` is the second try's final layout,
drawn by ``make picture-final`` on the ``threshold_min`` variant. It looks
as release 1.0.1's: the new cells sit in fill sites beside the ring, the
configuration registers and the detector's list.

Changes after the second try
----------------------------

``eco_threshold_min.tcl`` now gives every source with three or more new
loads a buffer of its own (118 of them), and puts up to four hold buffers in
front of each data and scan pin of the new flops that holds less than 10 ps
on placement estimates. The sign-off goal on added cells follows (at most
1,058). On placement estimates the compares then hold +64 to +159 ps of
setup; the route and sign-off of this version have not run.

Run 15 (``run15_eco_threshold_min.rst``) took this version further with the
floor test on registers of its own, before it was routed.
