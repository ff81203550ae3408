Runs
====

One row per run that decided something. Slack is at SS for setup and FF for
hold, from the flow's own report of that stage (ideal clocks at 350 ps before
the tree, with scan flops, clock gates, 5% OCV and 28 ps setup uncertainty).
Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - first synthesis, ``LANES = 4``
     - ``d38a7fe`` and working tree
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 76,489 synthesized
     - 9,893
   * - trial placement, ``LANES = 2``
     - ``6a42c23`` with the flow of ``de43411``
     - detailed placement
     - -17.8
     - -663
     - -14.4 (before hold repair)
     - not routed
     - not routed
     - 50,897 synthesized, 49,632 placed (55,265 with taps)
     - 7,608
   * - clock tree trial
     - ``de43411`` and ``cts_post.tcl`` of the next commit
     - clock tree
     - -487
     - -27,704
     - not read
     - not routed
     - not routed
     - as placed plus tree buffers
     - not read
   * - clock gates at one level, the tree builder's balance (tree stage on the trial placement)
     - ``08a9ad5``, gate script of ``6f1da46`` run before the tree
     - global route (stopped in detailed route)
     - +0.009 at the tree stage
     - 0
     - +10.0 after 4,235 hold buffers
     - 0
     - not finished
     - 67,195 after the tree
     - not read
   * - run 2, first full pass
     - ``ee1dce6``, netlist of ``6a42c23``
     - detailed route
     - +0.085 at global route
     - 0
     - +10.0 (10 ps margin) after 399 + 397 hold buffers
     - 0
     - 0 router violations
     - 69,269 standard cells and 5,633 taps after global route
     - 9,274 (standard cells without taps)
   * - run 3, clock taps
     - ``dc3566b``
     - tree (stopped)
     - +0.126 at the tree stage
     - 0
     - -33.6 after 11,522 hold buffers
     - not routed
     - not routed
     - not read
     - +5.5% in hold buffers

   * - run 4, frozen RTL from a clean checkout
     - ``15fdf5c``
     - GDS and a whole ``signoff run``
     - -12.9 at SS, sign-off
     - -352 at SS, sign-off
     - -29.5 at FF, sign-off (outputs)
     - 0 (12.8%)
     - 0 router violations, 0 DRC
     - 69,632 standard cells and 5,633 taps
     - 9,317
   * - run 5, split clock gates
     - ``c50e794``
     - tree (stopped, RSZ-0060)
     - +0.7 at the tree stage
     - 0
     - -50.7 after 11,650 hold buffers
     - not routed
     - not routed
     - not read
     - +5.6% in hold buffers
   * - run 6, head flow (no ECO)
     - ``eea3f78``
     - GDS and a whole ``signoff run`` (``--record``)
     - +8.0 at SS, sign-off
     - 0
     - -9.3 at FF, sign-off (46 RAM write-data pins)
     - 0 (13.1%)
     - 0 router violations, 0 DRC
     - 68,505 standard cells
     - 9,208
   * - ECO on run 6
     - ``7b5a263``
     - incremental route (64 iterations, not used)
     - not read
     - not read
     - -19.1 with margins, after 559 hold buffers
     - not read
     - 6,830 left after a stop on DRT-1231
     - 68,505 plus 586 new or moved
     - not read
   * - run 7, split clock tree (from run 6's placement)
     - ``b493720`` (tree), ``7b5a263``
     - GDS and a whole ``signoff run`` before the ECO
     - +1.5 at SS, sign-off
     - 0
     - -0.17 at FF, sign-off (one scan path)
     - 0 (13.0%)
     - 0 router violations, 0 DRC
     - 66,153 standard cells
     - 9,076
   * - ECO on run 7, second try
     - ``91cd5bf``
     - every signal net routed again, clock wires kept; GDS and a whole ``signoff run``
     - -20.0 at SS, sign-off (clk port open)
     - not read
     - -17.9 at FF, sign-off (clk port open)
     - not read
     - 0 router violations; 1 open net (clk), sign-off
     - 66,328 standard cells
     - 9,094
   * - run 8, clean checkout, ``make signoff``
     - ``ddd09f5``
     - ECO with every net routed again, GDS, whole ``signoff run``
     - +2.5 at SS, sign-off
     - 0
     - -0.06 at FF, sign-off (one output)
     - 0 (13.0%)
     - 0 router violations, 0 DRC
     - 66,328 standard cells
     - 9,094
   * - run 8 with ``make eco-vt``
     - ``462e0eb``, pending of ``89e9955``
     - three SLVT cells to LVT, GDS, whole ``signoff run``
     - +2.5 at SS, sign-off
     - 0
     - +0.2, sign-off (worst of both modes)
     - 0 (13.0%)
     - 0 router violations, 0 DRC; ``SIGNOFF PASS``
     - 66,328 standard cells
     - 9,094
   * - run 9, release 1.0
     - ``4046ebb``, clean checkout, one ``make signoff``
     - GDS, ECO, ``make eco-vt``, whole ``signoff run`` and ``--release``
     - +2.5 at SS, sign-off
     - 0
     - +0.2, sign-off (worst of both modes)
     - 0 (13.0%)
     - 0 router violations, 0 DRC; ``SIGNOFF PASS``
     - 66,328 standard cells
     - 9,094
   * - run 10, timing views on run 9's layout
     - ``a061b3a`` on run 9's database
     - ``make views``, ``make clock-reports``, ``make views-check``
     - as run 9
     - as run 9
     - as run 9
     - as run 9
     - as run 9; views check 59 of 59
     - as run 9
     - as run 9
   * - run 11, release 1.0.1 attempt
     - ``56abdcd``, clean checkout beside the lock, one ``make signoff``
     - GDS, ECO, ``make eco-vt``, whole ``signoff run`` and ``--release``;
       ``make views-check`` failed (relative script path, fixed in
       ``1e9e167``)
     - +2.5 at SS, sign-off
     - 0
     - +0.2, sign-off (worst of both modes)
     - 0 (13.0%)
     - 0 router violations, 0 DRC; ``SIGNOFF PASS``
     - 66,328 standard cells
     - 9,094
   * - run 12, release 1.0.1
     - ``d86643a``, clean checkout beside the lock, one ``make signoff``
     - GDS, ECO, ``make eco-vt``, whole ``signoff run``, views check 59 of
       59, ``--release``
     - +2.5 at SS, sign-off
     - 0
     - +0.2, sign-off (worst of both modes)
     - 0 (13.0%)
     - 0 router violations, 0 DRC; ``SIGNOFF PASS``
     - 66,328 standard cells
     - 9,094
   * - run 13, added checks on run 12's layout
     - ``84151b6`` on run 12's database
     - ``make views``, ``make clock-final``, ``make views-check``
     - as run 12
     - as run 12
     - as run 12
     - as run 12
     - as run 12; views check 87 of 87
     - as run 12
     - as run 12

   * - run 14, release 1.1 ECO (first try)
     - working tree before ``ca06222`` (a connection fault, since fixed), on run 12's database
     - ECO placed and routed from new guides, ``signoff run`` of
       ``prach_eco.toml``; equiv and gatesim failed on the fault
     - -47.2 at SS, sign-off
     - -154.7 (9 endpoints)
     - -21.6 at FF, sign-off (113 endpoints)
     - 0
     - 0 router violations, 0 DRC
     - 748 added, 515 removed, 0 moved
     - 9,126

   * - run 14, release 1.1 ECO (second try)
     - ``ca06222`` on run 12's database
     - ECO placed and routed from kept guides, ``make eco-finish``, ``make
       eco-tmin-vt``, ``signoff run`` of ``prach_eco.toml``: 27 passed,
       slack and electrical failed
     - -77.8 at SS, sign-off
     - -184.6 (8 endpoints)
     - -19.1 at FF, sign-off (1 endpoint)
     - 0
     - 0 router violations, 0 DRC
     - 748 added, 473 removed, 0 moved
     - 9,132

   * - run 15, release 1.1 ECO (first try)
     - ``b71eef9`` without the hold buffers at the links out of the stitched segments, on run 12's database
     - ECO with ``above_min`` placed and routed from kept guides, ``make
       eco-finish``, ``make eco-tmin-vt``, ``signoff run`` of
       ``prach_eco.toml``: 28 passed, slack failed
     - +0.8 at SS, sign-off
     - 0
     - -13.6 at FF, sign-off (1 endpoint, a scan link into a flop of release 1.0.1)
     - 0
     - 0 router violations, 0 DRC
     - 501 added, 92 removed, 0 moved
     - 9,145

   * - run 15, release 1.1 ECO (second try)
     - ``b71eef9`` with the bench of ``cdd4edd``, on run 12's database
     - ECO placed and routed from kept guides, ``make eco-finish``, ``make
       eco-tmin-vt``, ``signoff run`` of ``prach_eco.toml``: 29 passed, only
       ``record`` failed (not recorded); our own checks pass
     - +0.02 at SS, sign-off
     - 0
     - +2.3 at FF, sign-off
     - 0
     - 0 router violations, 0 DRC
     - 507 added, 92 removed, 0 moved
     - 9,146
   * - run 16, release 1.1
     - ``728c1a1``, clean checkout beside the lock, one ``make signoff``
     - release 1.0.1 again (repeats run 12), the release 1.1 ECO, ``signoff
       run --record`` of both configurations, our own checks on both
       databases, ``--release`` of both
     - +0.02 at SS, sign-off (ECO); +2.5 on the base
     - 0
     - +2.3 at FF, sign-off (ECO); +0.2 on the base
     - 0
     - 0 router violations, 0 DRC; ``SIGNOFF PASS`` for both
     - 507 added, 92 removed, 0 moved
     - 9,146
   * - run 17, release 2.0 trial
     - ``19bebf3``; tree and global route again with ``0b3774e``'s
       ``flow.sdc``
     - global route, twice: port hold margin 20 ps, then 10 ps
     - +0.030 at SS, flow (10 ps margin)
     - 0
     - +4.9 at FF, flow (10 ps margin); -6.9 with 20 ps
     - 0
     - not routed
     - 49 spare groups, 833 cells
     - not measured
   * - run 18, release 2.0, first release run
     - ``0b3774e``, clean checkout beside the lock, one ``make signoff``
     - GDS and the ECO; ``signoff run --record`` ``SIGNOFF FAIL``, 26
       passed, ``slack`` and ``electrical`` failed
     - -50.6 at SS, sign-off (``m_axis_rpt_tvalid``)
     - -60.4, sign-off (5 outputs)
     - -2.3 at FF, sign-off (``m_axis_rpt_tvalid``)
     - 0
     - 0 router violations, 0 DRC
     - 67,741 standard cells, 833 of them spares
     - 9,226
   * - run 19, release 2.0, second release run (stopped)
     - ``6211b76``, clean checkout beside the lock, one ``make signoff``
     - global route; stopped 55 minutes into detailed route
     - -23.7 at SS, flow at global route
     - -86.8
     - no violation, flow at global route
     - 0
     - not routed
     - as run 20 up to global route
     - not read
   * - run 20, release 2.0, third release run (stopped in the ECO)
     - ``f27319d``, clean checkout beside the lock, one ``make signoff``
     - GDS of the routed base; stopped as the ECO's route began
     - +8.8 at SS, sign-off on the routed base
     - 0 (setup)
     - -8.9 at FF, sign-off on the routed base (``m_axis_rpt_tvalid``)
     - 0
     - 0 router violations; DRC not run
     - as placed and routed by the flow, 49 spare groups
     - not read
   * - run 21, release 2.0 with the pins registered
     - ``f7fe23a`` to the routed base, clean checkout beside the lock; ECO and
       sign-off from ``408f46b`` on the same build
     - GDS and the ECO; ``signoff run --record`` ``SIGNOFF FAIL``, 26 passed,
       ``slack`` and ``clocks`` failed
     - -19.0 at SS, sign-off (``m_axis_rpt_tdata[16]``); +6.3 on the base,
       flow
     - -49.9, sign-off (9 outputs)
     - -7.3 at FF, sign-off (``u_ing_ram1`` ``wd_in[5]``)
     - 0
     - 0 router violations, 0 DRC
     - 51,211 synthesized
     - 9,172
   * - run 22, threshold-voltage swaps on run 21's ECO database
     - ``5847122``, clean clone on run 21's build (stages and the ECO's
       route kept)
     - ``make eco-vt``: 34 cells to SLVT; ``signoff run --only
       slack,clocks`` passed both; full sign-off not run
     - +3.2 at SS, sign-off
     - 0, sign-off
     - +1.7 at FF, sign-off
     - no new route
     - not judged (full sign-off not run)
     - 51,211 synthesized
     - not measured
   * - run 23, release 2.0 signed off
     - ``922e532``, clean clone on run 21's build (stages and the ECO's
       route kept)
     - ``make signoff``: ``SIGNOFF PASS prach: 28 passed``, our own checks
       all pass; ``--release`` ``SIGNOFF PASS``, 29 passed
     - +3.2 at SS, sign-off (``m_axis_rpt_tdata[9]``)
     - 0, sign-off
     - +1.7 at FF, sign-off
     - 0
     - 0 router violations, 0 DRC
     - 51,211 synthesized
     - 9,172

   * - run 24, release 2.0 rebuilt from an empty build folder
     - ``922e532``, clean checkout beside the lock, empty build folder
     - ``make signoff``: ``SIGNOFF PASS prach: 28 passed``, our own checks
       all pass; final DEF, netlist and SPEF equal to run 23's
     - +3.2 at SS, sign-off
     - 0, sign-off
     - +1.7 at FF, sign-off
     - 0
     - 0 router violations, 0 DRC
     - 51,211 synthesized
     - 9,172
   * - runs 25 and 26, release 2.0.1: clock pin 0.024 um, M3 keep-outs
     - ``30ddd25`` (stopped in placement), ``73ced43``, clean checkouts,
       empty build folders
     - run 26: ECO and ``make eco-vt``; stopped with 11 clock pins over
       59.5 ps at TT (65.28 ps)
     - +3.26 at SS, ``make eco-vt``
     - not judged
     - +2.82 at FF, ``make eco-vt``
     - 0 (M3 21.11%)
     - 0 router violations; no gap at short edges on M2 and M3
     - 51,211 synthesized
     - not measured
   * - run 27, ECO clock split at 55 ps
     - ``f0041d1`` on run 26's build
     - ``signoff run --record``: ``SIGNOFF FAIL``, 27 passed; failed:
       slack (hold at FF)
     - +3.1 at SS, sign-off
     - 0, sign-off
     - -2.0 at FF, sign-off
     - 0
     - 0 router violations, 0 DRC (71 windows and own deck)
     - 51,211 synthesized
     - 9,178
   * - run 28, split hold uncertainty in the ECO
     - ``689ab1c`` on a copy of run 26's build
     - ECO and ``make eco-vt``; stopped with hold -0.02 ps at FF
     - +3.08 at SS, ``make eco-vt``
     - not judged
     - -0.02 at FF, ``make eco-vt``
     - 0
     - 0 router violations
     - 51,211 synthesized
     - not measured
   * - run 29, release 2.0.1
     - ``1901414`` on run 28's build
     - ``make signoff``: ``SIGNOFF PASS prach: 28 passed``, our own checks
       all pass; ``make drc-full`` (run after it) fails on M1.S.6,
       M1.S.4-5 and two grid via rules
     - +2.8 at SS, sign-off (``m_axis_rpt_tdata[21]``)
     - 0, sign-off
     - +0.48 at FF, sign-off
     - 0 (run 26)
     - 0 router violations, 0 DRC (71 windows and own deck); no gap at
       short edges on M2 and M3
     - 51,211 synthesized
     - 9,192

Records: ``first_synthesis.rst``, ``trial_placement.rst``, ``cts_trial.rst``,
``clock_tree.rst``, ``clock_tree_insertion.rst``, ``run2_full_pass.rst``,
``run4_release.rst``, ``clock_tree_split.rst``, ``run6_head.rst``,
``run7_tree.rst``, ``run8_clean.rst``, ``release_1.0.rst``,
``run10_views.rst``, ``run11_release_attempt.rst``, ``release_1.0.1.rst``,
``run13_checks.rst``, ``run14_eco_threshold_min.rst``,
``run15_eco_threshold_min.rst``, ``release_1.1.rst``,
``run17_release_2.0_trial.rst``, ``run18_release_2.0_attempt.rst``,
``run19_release_2.0_start.rst``, ``run20_release_2.0_base.rst``,
``run21_pins_registered.rst``, ``run22_vt_swaps.rst``,
``run23_release_2.0.rst``, ``run24_release_2.0_rebuild.rst``,
``run26_release_2.0.1.rst`` (runs 25 to 29).
