Design review
=============

The plan was reviewed twice before design work by readers who had only the
statement of work and the plan. They worked concrete cases through it and
reported only faults they could show. Each row gives the failing case as it
was found, the fix now in the specification, the test or run that covers it,
and its state on release 1.0 (run 9, commit ``4046ebb``), which holds
for release 1.0.1 (run 12, commit ``d86643a``) with the same layout. Bench runs are the
``+test=`` runs of ``tb/prach_tb.sv``; model checks are those of
``python3 model/prach_model.py --check``.

Run 9's sign-off ran all twelve bench runs on the RTL, with its assertions
on, and on the synthesized and the final netlist, and every run passed. The
model checks are not part of ``make signoff``. They run in CI, and all nine
pass on ``4046ebb``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 24 8 26 24 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Pass A read word m+32 for every m, so for m = 3 to 15 it took words
       0 to 12 of the next block (never-written words for block 5), and lane
       3 of word 34 (k = 139) was not forced to zero. 53 inputs of every
       correlation were wrong.
     - serious
     - Word m+32 is read only for m <= 2, and every input with k >= 139 is
       zero at the corner turn, data and coefficient.
     - model check ``reads``, the assertion in ``prach_transform`` that pass
       A never reads past word 34, and every bench run, since each compares
       against vectors whose blocks differ
     - Closed, passes on run 9
   * - R2
     - Ingest reopened only when sweep 2 read the last block of the last
       root, which a dropped sweep 2 never does, so an occasion without a
       preamble on its last root hung the block.
     - serious
     - Ingest reopens once the last pass A read of the occasion is issued,
       from sweep 2 or from sweep 1 when sweep 2 is dropped.
     - run ``two_occasions``
     - Closed, passes on run 9
   * - R3
     - With a commit toggle, ring writes made after a commit but before the
       occasion boundary were loaded as committed, a write in the load cycle
       was taken half old and half new, and a status toggle that changed
       twice in one ring cycle was lost.
     - serious
     - Four-phase commit handshake with the ring set locked and writes
       refused until the acknowledge falls; status by a second four-phase
       handshake with sticky bits.
     - run ``ring``
     - Closed, passes on run 9
   * - R4
     - With a toggle, a ring reset after one commit looked like a commit of
       the defaults, after two commits like none, and a core reset reloaded
       or not by parity.
     - serious
     - The handshake of R3. A request that falls with a ring reset is
       ignored, a request pending when a core reset ends is served, and the
       core runs unconfigured on defaults after its reset.
     - runs ``core_reset``, ``ring_reset`` and ``resets_min`` (seeds 1
       and 2)
     - Closed, passes on run 9
   * - R5
     - The core was sized on the cell area after repair, so 225 x 160 um gave
       40% to 43% at the start instead of 46%.
     - serious
     - Core area = (synthesized scan netlist cell area + 7,022 um2 of
       macros) / 0.46 at 1.4:1. The outline was sized so at RTL freeze and
       has been fixed since at 209.088 x 151.2 um.
     - the CI floorplan check, which gives 46.04% on run 9 (46 +/- 0.5%
       allowed)
     - Closed
   * - R6
     - Two ingest RAM pairs stacked need 172 um of height against a core of
       about 150 um, so the west zone spilled over half the width and could
       put the clock pin under a RAM.
     - serious
     - The pairs stand side by side and staggered, south pair at the west
       end and north pair next to it, with the reference and rotators in the
       pockets and the banks from x = 130 um.
     - the CI check of macro positions and orientations, which passes on
       run 9's placed database, and run 9's layout picture in ``runs/img/``
     - Closed
   * - R7
     - A hand-built trunk with about a hundred inferred clock gates gave
       84 ps of skew on ASAP7, over the 80 ps limit.
     - serious
     - The tree builder builds the whole tree, clock wires are estimated on
       M5, and the macro clock pins hang on the register tree, each behind a
       buffer of its own since run 7.
     - our clock report on run 9's extracted layout (``make clock-final``),
       301.3 to 346.3 ps at SS (skew 45.0 ps) and 186.9 to 224.0 ps at FF
       (skew 37.1 ps) over the 9,034 flop and 16 macro clock pins of ``clk``
     - Closed, within 350 ps and 80 ps
   * - R8
     - Rotating 30000 + j30000 at reference phase 17 gives I = 42422, and
       (32767 - (-32768)) / 2 rounds to 32768, both outside 16 bits.
     - minor
     - Saturation to [-32767, 32767] at every rounding point, in the model
       and the RTL.
     - run ``fullscale``
     - Closed, passes on run 9
   * - R9
     - The accumulator can never saturate: 24 terms of at most 2^19 reach
       12,582,912.
     - minor
     - The saturating adder stays and its branch is excluded from coverage
       with this derivation; a full-scale run replaces a saturation run.
     - sign-off coverage on run 9, where the exclusion matches its two
       points and lines and branches are at 100%, and run ``fullscale``
     - Closed
   * - R10
     - Each word holds both frames, which doubled the wires into the lane
       permutation.
     - minor
     - The frame select stands beside each bank's read pins.
     - sign-off setup at SS on run 9. The lane registers keep at least
       +357.2 ps, and no timing exception touches the bank paths.
     - Closed
   * - R11
     - ``m_axis_rpt_tready`` cannot be registered at the pin, since a
       registered master must use it in the same cycle.
     - minor
     - The path is stated. It has 443 - (350 - L) ps for an insertion
       delay L of our tree (second review, S1) and needs about 170 ps.
     - sign-off port timing on run 9, +4.3 ps of setup at SS against the
       spine clock (to ``u_report.count[4]_reg``)
     - Closed
   * - R12
     - ``est + (phase >>> 2) - (est >>> 2)`` differs from the required update
       in a quarter of cases.
     - minor
     - The difference is formed before the shift, and the model fixes the
       function.
     - model check ``doppler``, which holds the counter-example, and every
       bench run with a preamble
     - Closed, passes on run 9
   * - R13
     - A fixed 16-root workload cannot hold at ``LANES = 2``.
     - minor
     - The workload uses ``ROOTS_MAX`` roots.
     - run ``workload``, 147,904 cycles an occasion on run 9 against the
       limit of 159,375
     - Closed
   * - R14
     - Insertion delay and skew as sign-off goals would count registers
       only, not macro clock pins.
     - not adopted
     - Our own script measures every flop and macro pin at both corners.
     - our clock report on run 9 (R7)
     - Closed, not adopted
   * - R15
     - A cell count of 50,000 as a limit.
     - not adopted
     - The count is an estimate; the ceiling stays at twice it, and
       ``LANES`` is set from the first synthesis.
     - synthesis record (*First synthesis and the lane count*). Run 9 has
       47,634 cells by sign-off's count (50,928 synthesized), against a
       ceiling of 100,000.
     - Closed, not adopted

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 24 8 26 24 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - Port delays counted from our own clock arrival ignore the neighbours'
       350 ps spine latency. With our tree at 250 ps the real
       ``m_axis_rpt_tready`` budget is 343 ps, not 443 ps.
     - serious
     - Every ingest and report port is also constrained against a virtual
       clock that carries the spine latency, so both references are timed.
     - ``clk_spine`` in the functional SDC, and sign-off timing on run 9,
       where every port meets setup and hold against both clocks
     - Closed
   * - S2
     - The delayed writes of pass A(n) overlap the reads of pass C(n-1) in
       the same banks, and a read of the word being written has no defined
       result.
     - serious
     - Latency at most 32 cycles, and pass C reads addresses 0 to 31 first
       while pass A writes 32 to 63. The register file model returns X on a
       collision.
     - model check ``schedule``, and the register file model, which returns
       X on a collision in every bench run
     - Closed, passes on run 9
   * - S3
     - A strobe that arrives while ingest is stalled by report backpressure
       was either dropped or kept, depending on the reading, and a dropped
       one loses the occasion.
     - serious
     - The strobe comes with or before the first beat, is remembered one
       deep while the block is not ready, and a second one sets the
       overrun flag.
     - runs ``backpressure`` and ``ingest_error``
     - Closed, passes on run 9
   * - S4
     - With occasions overlapping, "next occasion boundary" could mean the
       strobe or the start of processing, and the two readings apply a
       commit to different occasions.
     - serious
     - The boundary is the start of an occasion's processing, and the root
       slot and index travel with each root's results.
     - run ``ring``
     - Closed, passes on run 9
   * - S5
     - A reset of the sending domain clears a request and its data on one
       edge while the receiver's synchronizer still shows the request high,
       so the receiver could load cleared bits.
     - serious
     - In the commit handshake the core captures the set two cycles after the
       synchronized request rises and applies it only if the request is still
       high four cycles after the capture. In the status handshake the core
       loads the word on the edge that raises its request and changes it only
       after the acknowledge has fallen, and a core reset leaves the word and
       holds off the next transfer for 128 ``clk`` cycles. The ring takes the
       word in the first cycle in which it sees the synchronized request high.
     - runs ``ring_reset`` and ``resets_min``
     - Closed, passes on run 9

Review of the two-lane change
-----------------------------

The first synthesis moved the lane count from 4 to 2, which changed the pass
length, the pair sets, the group orders and the accumulator writes. A reader
who had no part in the change checked the updated specification against the
statement of work. The bank map, the group orders, read during write between
passes, the accumulator half-word writes, the peak-list deadline (257 cycles
of gap for 256 needed), the throughput count and the phase recursions were
worked through exhaustively and held.

.. list-table::
   :header-rows: 1
   :widths: 4 24 8 26 24 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - T1
     - The text released the ingest RAMs after the last pass A of sweep 1
       when sweep 2 is dropped. With one root and no peak, A(24) and A(25)
       of sweep 2 still read block 0 at cycles 9,216 and 9,600, so a new
       occasion admitted then would overwrite what they read.
     - serious (text)
     - The specification and interface now release after the last sweep-2
       pass A, or once the drop is decided. The RTL already did this.
     - runs ``two_occasions`` and ``nodetect``, and the ingest assertion
       against reads outside a held occasion
     - Closed, passes on run 9
   * - T2
     - Four passes of sweep 2, not two, are issued before the peaks are
       known.
     - minor
     - The specification lists A(n+1), B(n+1), A(n+2) and C(n+1).
     - run ``two_occasions``
     - Closed, passes on run 9
   * - T3
     - Lane numbering of four lanes was left in the corner-turn and
       recursion text.
     - minor
     - The text says word position.
     - model check ``reads``
     - Closed, passes in CI
   * - T4
     - The read-during-write rule did not mention pass B reading and writing
       the same banks in its own slot.
     - minor
     - Stated: the two meet only within one group, at a latency below 2.
     - model check ``schedule``
     - Closed, passes in CI

Review of the clock-structure change
-------------------------------------

The clock structure changed during the first full pass. Gates that synthesis
put behind the engine gate now take the engine gate's clock and the AND of
both enables, and after the tree build every gate is sized to ``ICGx4``, the
gates and buffered macro clock pins are fed from early tree nets, the tree
builder's delay buffers are removed, and the tree is padded to balance. A
reader who had no part in the change worked it through on the replayed clock
tree database of the clock insertion record (SS and TT Liberty, parasitics
estimated from placement, before timing repair).

Run 3 took the change in full and was stopped after its tree stage. The gate
sizing and the feeds from early tree nets were then taken out again (C1).
The flattened gating, the removal of the delay buffers and the balance stayed,
and release 1.0 has them (83 gates moved to one level, 122 gates of
``ICGx1`` after the split of run 7).

.. list-table::
   :header-rows: 1
   :widths: 4 24 8 26 24 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - C1
     - ``clock_taps.tcl`` hangs three gates straight on level-1 nets of the
       register tree, with no buffer at the gate. At TT the slew at
       ``_87556_/CLK`` is 181.8 ps and at ``_87519_/CLK`` 138.4 ps (both on
       ``clknet_1_1_0_clk``, 18 loads), and at ``_87531_/CLK`` 116.2 ps
       (``clknet_1_0_0_clk``). At SS they are 187.0, 147.8 and 129.4 ps.
       Sign-off's clock-pin slew limit on ASAP7 is 60 ps at typical, and the
       ICG's CLK is a clock pin in the Liberty. In run 2's tree the same pins
       sat behind pads at 10.8 to 10.9 ps. The tap cost counts arrival plus
       1 ps per um only, and the balance does not pad these gates because
       they are not early.
     - serious
     - The taps were taken out of the flow after run 3 (record *Clock
       insertion delay*). Before they return, every tapped gate gets a
       buffer of its own at the gate, or a net whose slew at the nearest pin
       is over the limit is refused.
     - sign-off ``clocks`` check on run 9 for the flop and macro clock
       pins. It does not count the gates' CLK pins, which the clock report
       (``make clock-final``) lists: 23.8 ps at SS and 15.3 ps at FF at the
       worst (``_87544__split1``) in run 13. A one-off timing query on run
       9's layout gave 18.0 ps at TT; no script repeats that corner.
     - Closed, no taps in the flow
   * - C2
     - Seven flops on one leaf (``u_transform.tag[5..12]_reg``, net
       ``clknet_1_0__leaf__45818_``) have 61.9 to 63.7 ps of clock-pin slew
       at TT, over the same 60 ps limit. The leaf is the same in run 2's
       tree, so the change did not cause it. It removed the worse pins of
       run 2 (20 flops up to 94.4 ps and 9 macro pins up to 109.5 ps at TT,
       now 35.8 ps at the worst macro pin).
     - minor
     - Nothing was changed for this leaf. The excess showed only in the
       replay, on placement estimates before repair. On routed layouts with
       extracted parasitics the same flops stayed under the limit (38.1 ps
       at TT in run 2's sign-off). On run 9 they hang on
       ``clknet_1_0__leaf__45824_`` (14 loads, driven by a ``BUFx16f``), and
       the ECO found no clock net over its 65 ps at SS. The balance still
       pads by arrival only and never by slew.
     - sign-off ``clocks`` check on run 9, worst clock pin 58.6 ps at TT
       and none of 9,173 over 60 ps
     - Closed. The leaf's worst is 48.8 ps at TT on run 9
       (``u_transform.tag[9]_reg``), against 60 ps.
   * - C3
     - The AND of the two enables adds 26.8 ps to the enable of every moved
       gate, and the gates' clock pins now come early. For ``_87512_`` the
       enable launches from ``u_detector.pick_sum[2]_reg`` with its clock at
       332.0 ps, while the gate's CLK is at 200.3 ps (1141.3 - 941). The
       gating check then fails by 25.8 ps at SS, of which the AND is 26.8 ps.
       ``_87513_`` fails by 0.7 ps. Run 2's scripts gave -18.4 ps. The replay
       stopped before timing repair, so whether repair closes these paths is
       not known.
     - minor
     - Timing repair after the balance (``cts_post.tcl``) and at the later
       stages closes the gating checks, so the enable logic was left as it
       is. On run 9, 99 of the 122 gates still take their enable from the
       AND.
     - sign-off setup at SS on run 9, where the worst of the 122 gate
       enables keeps +16.4 ps (``_87489_``, from
       ``u_detector.pick_sum[0]_reg``)
     - Closed

The rest held. In every mode the flattened gating gives the same pulses. Both
latches are open while their clock is low and close on its rising edge, so in
function and in capture (``scan_en`` low, ``scan_mode`` high) a cycle gets a
pulse exactly when both enables were high at that edge, as before. With
``scan_en`` high both forms pass the clock. A cycle with the engine stopped
and the inner enable high gives no pulse in either form. Glitch-free gating
then rests on the gating checks of C3. The flattening runs before the scan
swap, so all 110 gates, the 82 moved ones included, have SE on ``scan_en``.
No gate in the database has a tied enable, and a constant inner enable would
only reduce the AND to the engine enable. The least hold slack at a gate
enable is 135.1 ps at SS, since the gate clock pins are early. Every moved
gate keeps ``clk`` as its source and the same enable function, which is what
the equivalence check proves for clock gates, and no crossing endpoint
changes its clock. The balance removed 54 delay buffers with their loads
reconnected, and set targets for each clock (``clk`` 341.8 ps with the latest
sink at 345.0 ps, ``ring_clk`` 127.5 and 147.2 ps). Afterwards one gate's
flops averaged 0.8 ps past the target, and the latest sink was 345.1 ps. 49
of the gate pads take 30.0 to 51.6 ps at SS, which is more than the 30 ps
threshold that the script assumes a pad stays under. This did no harm here,
but the ceiling does not bound the overshoot. While the engine is stopped,
the clock pins of the 82 moved gates (2.27 fF each) and the 96 pads in front
of them still toggle every cycle. The specification sets no power target, so
this is a cost and not a fault.

The logic and crossing checks of sign-off were not run on this database.
The FF corner, routed parasitics and timing repair were not examined.

Spine clock at the fast corner
------------------------------

This finding comes from runs 4 and 5 (run records *Run 4* and *Clock tree:
split gates and macro buffers*). It is closed on run 8.

The statement of work puts the neighbours' port registers on a balanced spine
at 350 ps of insertion delay, and ``func.sdc`` gives ``clk_spine`` a source
latency of 350 ps at every corner. A spine built to 350 ps at SS from the
same cells as our own tree arrives near 220 ps at FF (our tree's FF to SS
ratio is 0.62 to 0.65). Holding our outputs against 350 ps at FF therefore
assumes a neighbour that is 130 ps slower than the cells allow.

.. list-table::
   :header-rows: 1
   :widths: 4 24 8 30 20 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - F1
     - Every output launched by our tree must reach the port after 358 ps at
       FF. Run 4's tree launches the report outputs at about 210 ps at FF
       and met that only with chains of hold buffers, and missed it by
       29.5 ps at sign-off. A tree that meets the 350 ps insertion limit
       (run 5, 180 to 213 ps at FF) would need about 130 ps of delay on each
       of 101 outputs; run 5's hold repair stopped after 11,650 buffers.
     - serious
     - The spine at 350 ps at every corner is now the specification's rule,
       as the statement of work gives one latency for both corners, and the
       specification gives the integrator the range of spine latency over
       which every port meets setup and hold. On run 8 after ``make
       eco-vt`` that is 305.8 to 354.3 ps at SS and 149.1 to 350.2 ps at
       FF. A spine of 350 ps at SS that arrives near 220 ps at FF lies
       inside both. The report registers are launched from a late branch
       of our tree (balance floor of 379 ps, derived in the specification),
       and hold buffers carry the outputs past 358 ps at FF; the worst holds
       by +0.2 ps.
     - sign-off timing against ``clk_spine`` at SS and FF, and ``make
       spine-window``, which checks each bound by timing at it and 1 ps
       beyond. Both pass on run 9 with run 8's figures.
     - Closed

Release 1.1: minimum threshold by ECO
-------------------------------------

The plan of release 1.1 (a ring register THRESHOLD_MIN under the threshold,
made as an ECO on release 1.0.1's database) was checked like the rest of the
plan against the statement of work, the plan's section and the built design,
with cases worked through the change. In release 1.1 (commit ``728c1a1``)
the RTL and bench changes were patches in ``eco/threshold_min/`` and
``signoff/prach_eco.toml`` signed the change off. Release 2.0 folds them
into ``rtl/`` and ``tb/``.

.. list-table::
   :header-rows: 1
   :widths: 4 24 8 30 20 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - E1
     - A compare of S[23:8] alone cannot apply the rule. With M = 1, S = 256
       and S = 257 both give S[23:8] = 1, so one is judged wrongly, and with
       ``>`` at M = 0 a lag with S = 5 in a quiet occasion stops being a
       peak.
     - serious
     - The detector compares all 24 bits of S with ``{M, 8'h00}``
       (specification, section Peak selection).
     - the ``ranking`` run (lags at S = 6,400 and 6,401 with M = 25, T below
       and above the floor) and the ``nodetect`` run (a quiet occasion at
       M = 0 and 1)
     - Closed
   * - E2
     - Address 0x04 is the bench's unused-address probe. Release 1.1 returns
       0x00FF after a write of 0xFFFF, the ring run fails, and the later
       commit carries a floor of 65,280 into the rest of the run. The
       interface changes too, since 0x04 writes were ignored without the
       refused bit.
     - serious
     - The interface document marks 0x04 as a register from release 1.1,
       refused while locked. The bench patch moves the probe to 0x05 and
       adds 0x04 to the register checks.
     - the ``ring`` run of the patched bench, which fails on the RTL of
       release 1.0.1 with 13 errors
     - Closed
   * - E3
     - Routing only the touched nets is not what this router does. Runs 6
       and 7 stopped with DRT-1231 on pins of untouched cells, and the
       router moves neighbours and clock trunks even with FIXED wires and
       dont_touch, while the base holds +2.5 ps of setup and +0.2 ps of hold.
     - serious
     - The touched nets are routed in a scratch session from the DEF with
       every other net held as special wires, and the wiring is spliced
       back. If that is not clean, every signal and clock net is routed
       again from guides, as in the closure ECO, and the attempt is
       recorded. The spine window, clock reports and views are measured
       again on the ECO's database.
     - the ECO's sign-off with its ``[frozen]`` table and goals, and our own
       checks on its database
     - Closed by the fallback: the held route is not clean (run 14), so
       the ECO routes every net from kept guides. The release run (run 16)
       signed the ECO off, frozen 7 of 7 and goals 5 of 5, with release
       1.0.1's worst input path left at +0.02 ps of setup. The held route
       stays unclean
   * - E4
     - The bench is at sign-off's twelve runs, so new runs would fail the
       bench check.
     - minor
     - The new cases join the no-detection, ranking, ring and reset runs.
     - ``signoff run signoff/prach_eco.toml --only bench``: 16 of 16 items
       in the twelve runs
     - Closed

Checked and found sound by reading: the applied value cannot change while the
detector selects peaks, since loads wait while the core is active. Resets of
either domain reuse the existing capture and apply logic. The crossing
constraints are per clock, so the new paths are timed. The kept items of the
``[frozen]`` table do not judge added clock sinks or scan order. 24 more
flops on one ``clk`` chain stay within the chain balance (run 15's scan
simulation passes all 17 chains).

Release 2.0: the next base with spare cells
-------------------------------------------

Release 2.0 builds release 1.1's function from RTL to GDS again, with spare
cells placed with the logic, every pin at release 1.1's position and a
margin at the ports. The plan of it was checked against the statement of
work, the whole plan and the built design (flow configuration and scripts,
our own checks, the sign-off configurations and release 1.1's records).

.. list-table::
   :header-rows: 1
   :widths: 4 24 8 30 20 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - B1
     - Spare flops created after global placement with tied pins would fail
       three of our checks: the floorplan and scan check counts flops in no
       chain, the scan trace of ``make scan-sim`` reports each as on no
       chain, and the clock reports find 48 sinks without a clock arrival.
     - serious
     - The spare flops are created before the scan stitch and the clock
       tree (``flow/scripts/spare_cells.tcl`` in the hook after global
       placement, ahead of ``scan_stitch.tcl``), clocked by ``clk`` and
       stitched into the nearest chain with D tied low. The spare report
       checks the spares.
     - the floorplan and scan check in CI on the placed database;
       ``make scan-sim``, ``make clock-final`` and ``make spare-report`` in
       the release run
     - Closed: in release 2.0's sign-off run (run 23) ``make scan-sim``
       (17 chains), ``make clock-final`` (spare flops among the ``clk``
       sinks, no exception) and ``make spare-report`` (49 groups of 17
       cells) pass. The floorplan and scan check passes in CI with the 49
       spare flops in the chains (``0b3774e``)
   * - B2
     - ``pins.tcl`` fixed ``clk`` only and let ``place_pins`` choose the
       slots from the placement, so a changed netlist would reorder the
       buses and the top would have to reroute.
     - serious
     - ``flow/scripts/pins_write.tcl`` wrote release 1.1's pins once into
       ``flow/pins/release_1_1.txt``; ``pins.tcl`` places every pin from it,
       and the floorplan check compares every pin's box with it.
     - the floorplan check in CI; ``make lef-pins`` on the release views
     - Closed: the floorplan check in CI finds all 273 pins equal to the
       file (``0b3774e``), and on run 18's views ``make lef-pins`` passes
       and the LEF's pins equal release 1.1's line for line
   * - B3
     - ``signoff/prach.toml`` named ``u_ring.threshold[*]_reg`` only, so the
       eight THRESHOLD_MIN registers would have no listed crossing scheme.
     - minor
     - ``u_ring.threshold_min[*]_reg`` joins the qualified entry of the
       committed set.
     - ``crossings`` in the release run
     - Closed: ``crossings`` 11 of 11 in run 18
   * - B4
     - One buffer a group cannot repair hold for a spare flop, since
       release 1.1 needed up to four in front of one pin.
     - minor
     - Four BUFx2 a group, and the spare flops stitched at build time so
       that the flow repairs their scan hold.
     - the spare report's counts
     - Closed: the spare report on run 18's database counts 49 groups of
       17 cells with four BUFx2 each, and the spare flops' scan links were
       repaired by the flow with the rest

Checked and found sound by reading: about 87 um2 of spares is 0.3% of the
core and is not part of the starting utilization, which is judged on the
synthesized netlist. 49 groups at a pitch of 23.2 x 21.6 um meet the 25 um
rule. One tie cell can drive a group's inputs, since the Liberty gives it no
fanout or capacitance limit. Dead-logic removal runs only at the floorplan,
before the spares exist.
