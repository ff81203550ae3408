Verification
============

The testbench (``tb/prach_tb.sv``) drives ``prach`` at its ports only. Ingest
beats and the configured register set come from the vectors that the
reference model writes into ``tests/cases/``, and every report record leaves
the block to be compared, bit for bit, with the record the model gave. The
ring is driven frame by frame and every forwarded word is checked, and
``tb/prach_tb_stream_check.sv`` holds both AXI4-Stream interfaces to their
rules. A run passes when its last line is ``BENCH PASS``.

The sign-off command builds the bench with Verilator and runs it once for
each entry of ``bench.plusargs`` in ``design.json``. The same runs catch the
mutants and give the coverage, so they are kept short: all twelve together
simulate about 2.5 ms, and the command's RTL simulation time is about 11 s.
The longest run (``ring +seed=1``) takes about 3 s.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 22 16 50 12

   * - Run
     - Cases
     - What it drives
     - Simulated
   * - ``workload``
     - workload
     - eight roots with a preamble each, reports taken at once; prints the
       occasion time against the 159,375-cycle limit
     - 142 us
   * - ``two_occasions``
     - two_occasions
     - second strobe remembered while the first occasion runs, last root
       without a peak
     - 57 us
   * - ``nodetect``
     - nodetect
     - no peak, ROOT_COUNT 0 taken as 1, beats with gaps
     - 52 us
   * - ``backpressure +seed=1``
     - ranking, backlog, stall
     - report stalls longer than a root, then a full report FIFO while the
       last root pushes its records, with the sink then held steady, then an
       engine stall between two roots
     - 210 us
   * - ``ingest_error``
     - ingest_error
     - wrong ``tlast`` twice, a commit during collection, a dropped strobe,
       the STATUS sticky bits
     - 39 us
   * - ``ring +seed=1``
     - nodetect, ring_config
     - every register, unused addresses and bits, frames for other nodes,
       refusals while a commit is pending
     - 530 us
   * - ``core_reset``
     - nodetect, defaults, ring_config
     - core reset during ingest, processing and report output, a strobe at
       the last edge in reset and one at the first edge after it (see Core
       reset edges)
     - 199 us
   * - ``ring_reset``
     - nodetect, ring_config
     - ring reset during a frame, a pending commit and a commit handshake;
       both resets with ``scan_mode`` high and then low
     - 94 us
   * - ``resets_min +seed=1`` and ``+seed=2``
     - nodetect
     - both resets at their minimum length, alone and together, at random
       points of random traffic and swept over the commit handshake
     - 520 us and 506 us
   * - ``fullscale``
     - fullscale
     - full-scale inputs that saturate the reference and pass B rotations
     - 37 us
   * - ``ranking``
     - ranking, list_fill
     - tied sums inside the eight peaks and across the rank 7 cut; the list
       filled in pass C order with a tie at the cut
     - 97 us

The ``backlog`` case has three roots with eight peaks each, 25 records in all.
The report sink takes nothing until every root is through, so the FIFO and the
output register hold 17 records and the last root's Doppler tail waits. The
sink then takes one record every four cycles, so the last record of the root
is loaded while the FIFO is full and the tail waits in its flush state.

Core reset edges
----------------

The bench follows each reset pin through its own copy of the synchronizer,
so it knows at every edge which registers of the domain reset. For the core
it counts three stages. The second clears the ingest and report pin
registers, the third resets the other ``clk`` registers, and both leave
reset together. Counting as edge 1 the first ``clk`` edge that samples
``rst_n`` low, ``s_axis_ing_tready`` and ``m_axis_rpt_tvalid`` must be low
from edge 4 up to and including the fourth edge that samples the pin high,
and a transfer on an edge at which the core's registers reset is reported as
an error of its own. Up to edge 3 both streams keep their rules, so a record
on the pins must stay there and ``s_axis_ing_tready`` must not fall inside an
occasion.

A late pin shows only if it is high when the reset comes, and a transfer at
edge 4 only if the other side offers one there. The ingest driver therefore
keeps its beat up until the core's registers have reset, and in the report
phase of ``core_reset`` a record waits on the pins while the sink is stalled
up to edge 3 and ready from edge 4 on. The same phase sends a strobe at the
last edge in reset, which must be ignored, and phase 1 sends one at the
first edge that takes an input, which must open an occasion.

Each of these faults, made in a copy of the RTL outside ``rtl/``, fails the
bench, and the RTL as it is passes all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Result
   * - the ingest and report pin registers cleared with the other core
       registers, at edge 4
     - ``core_reset`` fails at the core reset during ingest: "ingest: tready
       high while its domain is in reset" and "ingest transfer on an edge at
       which the core's registers reset". ``resets_min +seed=2`` fails in the
       same way
   * - only the report pin registers cleared at edge 4
     - ``core_reset`` fails in the report phase: "report record taken on an
       edge at which the core's registers reset"
   * - the pin registers cleared at edge 5, one edge after the other core
       registers
     - ``core_reset`` and ``resets_min +seed=2`` fail as in the first row
   * - core registers leaving reset one edge early
     - ``core_reset`` fails after the report phase: "tready rose with no
       strobe to open an occasion"
   * - the RTL before the third reset stage, with the pins gated by the
       synchronizer's output
     - ``core_reset`` fails at edge 3 of the core reset during ingest:
       "tready fell after 403 transfers of an occasion". ``resets_min
       +seed=2`` fails in the same way

Coverage
--------

The command merges the line and branch coverage of all runs and counts every
``if``, ``case`` item and ``?:`` arm of the RTL. It needs 90% of each.

.. list-table::
   :header-rows: 1

   * - Measure
     - Twelve runs as they were
     - With the backlog phase and the exclusion
   * - lines
     - 100% (1,247 of 1,247)
     - 100% (1,256 of 1,256)
   * - branches
     - 99.66% (590 of 592)
     - 100% (590 of 590)

The first figures left two branches. The flush state of the Doppler tail
never waited, because no run filled the report FIFO at the end of a root,
and the second phase of ``backpressure`` now does. The accumulator's
saturating branch cannot be reached and is excluded. The nine further lines
are the reset guard of the assertions (see below).

Exclusions
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Module
     - Point
     - Reason
   * - ``prach_detector``
     - ``total[24] ? 24'hFFFFFF`` (both arms)
     - Pass C values are saturated to [-32767, 32767], so a lag power term
       is at most (2 x 32767^2) >> 12 = 524,256. The 24 terms of a root sum
       to at most 12,582,144, below 2^24 - 1 = 16,777,215 (Design review,
       R9).

The exclusion matches the line, so the arm that is always taken goes out of
the count with the one that never is.

Saturation inside functions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Verilator's counters stay at zero inside functions, and the command leaves
their branches out together with the constant functions (48 points in all).
The saturation of ``round_saturate`` in the rotator and of ``saturate`` in
the transform is therefore not in the figures above, and we checked each
rounding point by hand instead.

Inputs at k >= 139 are zero. A value after l radix-2 levels is therefore
2^-l times a sum of at most N nonzero rotated inputs, each of magnitude at
most 32767 x sqrt(2) = 46,339, and a coefficient changes a magnitude by at
most 0.01%. Rounding adds less than one LSB per level.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Rounding point
     - Can saturate
     - Why
   * - reference rotation
     - yes
     - any 16-bit input, 6,576 events in ``fullscale``
   * - pass B twiddle
     - yes
     - pass A output can reach 3/4 x 46,339 = 34,754, one event in
       ``fullscale``
   * - W8 rotation, pass B
     - no
     - at most 5 of its 8 inputs are nonzero, 5/8 x 46,339 = 28,962
   * - pass C twiddle
     - no
     - at most 18 of its 32 inputs are nonzero, 18/32 x 46,339 = 26,066
   * - W8 rotation, pass C
     - no
     - at most 35 of its 64 inputs are nonzero, 35/64 x 46,339 = 25,342
   * - butterflies (``hsum``, ``hdif``)
     - no
     - both operands lie in [-32767, 32767], and rhe(65,534, 1) = 32,767

The counts of nonzero inputs follow from the index split of the transform
(specification, section Transform). The events are those that the model
counts while it writes the ``fullscale`` case. The rotator module serves the
reference and the twiddles, so its saturating branches would be covered in
any case. The transform's ``saturate`` serves only the butterflies and the W8
rotations, and its two saturating arms would need an exclusion with this
table as the reason.

Mutants
-------

The command draws 30 mutants over all modules and 20 more in control logic,
and needs 26 and 14 of them caught. The draw stays the same while the
expressions it came from are unchanged, so the figures below all come from
one draw.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before the backlog phase
     - With it (run 8)
     - With the directed cases
   * - all modules
     - 26 of 30
     - 27 of 30
     - 30 of 30
   * - control logic
     - 17 of 20 (one proved equivalent)
     - 17 of 20 (one proved equivalent)
     - 19 of 20 (one proved equivalent)

The backlog phase catches an inverted address bit of the Doppler phase store
(``phase_row``), which no other run did. Run 8's sign-off left six
survivors, and each got a case written from the behaviour that the mutant
breaks. The last column comes from ``signoff run signoff/prach.toml --only
bench,mutants,coverage`` on the RTL of run 8 with these cases, which also
kept coverage at 100% of lines and branches. The twelve runs then simulate
about 1.9 ms, and the command's RTL simulation time is 4.8 s to 5.2 s
(4.7 s in run 8).

.. list-table::
   :header-rows: 1
   :widths: 7 33 32 28

   * - Mutant
     - Change
     - Specified behaviour
     - Caught by
   * - 1
     - ``prach_detector.sv:365``, entry 6 of the peak list keeps its free
       flag when a new sum is written into it
     - the peaks are the eight largest candidates, equal sums ranked by the
       lower lag (specification, Peak selection)
     - ``list_fill`` in run ``ranking``
   * - 23
     - ``prach_detector.sv:343``, entry 7 never takes a new sum, only the
       entry pushed down from entry 6
     - as for mutant 1
     - ``list_fill`` in run ``ranking``
   * - 14
     - ``prach.sv:62``, ``scan_mode`` no longer holds the ring reset off
     - ``scan_mode`` high holds both synchronized resets inactive
       (interface, Scan)
     - scan phase of run ``ring_reset``
   * - 91
     - ``prach_sequencer.sv:343``, the drain counter runs on past 3, so the
       engine counts as drained in one slot of every four
     - none in cycles, see below
     - backlog phase of run ``backpressure``, with the sink held steady
   * - 101
     - ``prach_sequencer.sv:235``, ``pending_c_valid`` inverted after a
       pass B, so every C slot issues a pass C
     - beyond one root's stall the engine stalls at a slot boundary and no
       record is lost (specification, Sequencer and throughput)
     - ``stall`` in run ``backpressure``
   * - 110
     - ``prach_doppler.sv:566``, the estimate of peak 0 is written in every
       cycle in which peak 0 is the context
     - none, see below
     - none

The detector puts the lag sums into its list of eight in the order in which
pass C hands them over: q, q + 64, q + 32 and q + 96 for q = 0, 1 and so on
(specification, Detector), then lags 128 to 255. In ``list_fill`` the seven
largest sums are at the first seven lags of that order (0, 64, 32, 96, 1, 65
and 33), lag 33 below the other six and above every later lag, and ranks 7
and 8 tie at 5,256 between lags 95 and 97. Four noise-free preambles at lags
0.5, 64.5, 32.3 and 96 give this pattern. With mutant 1 entry 6 stays free
after lag 33 is written, so every later sum goes into it and pushes the one
before into entry 7, also free, and the root reports six peaks. With mutant
23 lag 95 is never written, because no larger sum comes after it to push it
down, and the root reports seven. In the other cases larger sums keep
arriving after the list is full, and each pushes entries 6 and 7 down with
their flags set, which hides both.

The scan phase writes THRESHOLD and ROOT[3], raises ``scan_mode`` with
``scan_en`` low, and drives both reset pins low for longer than their minimum
length. A ring read sent while ``ring_rst_n`` is low must be served, and
afterwards THRESHOLD and ROOT[3] hold the written values and STATUS still
shows the configured core. The same resets with ``scan_mode`` low then give
the reset values and an unconfigured core. With mutant 14 the frame is not
forwarded.

Mutant 91 only delays the end record, by up to three slots, and only when
the Doppler tail outlasts the drain, which needs a stalled sink. The
specification bounds the occasion time only with ``tready`` held high
(specification, Sequencer and throughput), so no figure of the
specification told the mutant apart. The bench now holds the design to a
rule that the interface states (Report stream): the end record is the next record after the last peak
record (interface, Report stream), nothing is left for it to wait for once
the engine has drained, so it must be queued before the records ahead of it
have left. In the backlog phase the engine has drained long before the sink
starts to take one record every four cycles from a full FIFO, so every cycle
with ``tready`` high must take a record up to the end record. With mutant 91
the end record waits for the next drained slot, 292 cycles later in this
phase, and the stream runs dry before it.

``stall`` has four roots of eight peaks each. The sink takes nothing for
three root times, so the records of roots 0 and 1 and the first of root 2
fill the output register and the FIFO, the Doppler tail of root 2 waits for
room, and the first pass A of the sweep 2 of root 3 waits for that tail. The rotation runs on
with idle slots until the sink takes again. With mutant 101 each C slot of
that wait repeats the last pass C, the sweep 1 correlation 23 of root 3,
whose powers are then added again, and the first record of root 3 shows a
sum of 0x6F3A instead of 0x4965. Before, no run stalled the engine between
two roots, because the blocked root of ``backlog`` is its last.

Mutant 110 cannot be told apart at the ports. The estimate of peak 0 is read
only by the updates of peak 0 and by the load of its record. The updates of
a peak issue back to back, and the first of them takes the phase without
reading the estimate, so a write before it is lost. The record of peak 0 is
loaded in the first cycle of the record phase, because the record register
is empty then: the flush state before it is left only once the previous
root's last record has been taken, and a core reset clears the register. The
extra writes of the mutant therefore fall before the first update of peak 0
or after its record is loaded. The command's proof did not finish within its
time, so the mutant stays a survivor.

Assertions and the first reset
------------------------------

Gate-level runs and a Verilator run with ``+verilator+rand+reset+2`` (random)
or ``+verilator+rand+reset+1`` (all ones) start every register at random,
the reset synchronizer included. Until the low on ``rst_n`` has passed the
two synchronizer flops and the register after them, the units can see their
reset high over a random state for up to three cycles, and an assertion that
only has ``disable iff (!rst_n)`` then judges that state. In
``prach_ingest`` and ``prach_doppler`` each assertion now also waits for
``reset_done``, which is set once the reset has been seen for four cycles in
a row, the specified minimum. The flags have no other reader, so synthesis drops them with the
assertions.

.. list-table::
   :header-rows: 1

   * - Bench
     - ``nodetect``, 20 random and 20 all-ones starts
   * - RTL as it was
     - 7 pass, 33 stop on an assertion of ingest or Doppler
   * - ingest and Doppler guarded
     - 9 pass, 31 stop on an assertion of the detector, transform or
       reference
   * - every unit guarded (trial)
     - 40 pass

The assertions of ``prach_detector``, ``prach_transform`` and
``prach_reference`` still have the old guard and fire from a random start.
With the same guard in all five units, ``core_reset`` and
``resets_min +seed=1..3`` also passed from random and all-ones starts. The
sign-off bench starts from zeros, where the synchronizer holds the reset from
the first edge, so none of this shows there.

Running
-------

``make ci-bench`` runs ``signoff run signoff/prach.toml --only
lock,design,bench,mutants,coverage``. Coverage alone is
``signoff run signoff/prach.toml --only coverage``, and
``coverage/uncovered.txt`` in its output folder lists what no run reached.
``python3 model/gen_vectors.py`` writes every case again.

THRESHOLD_MIN
-------------

Release 1.1 added THRESHOLD_MIN, and its bench was then a patch on the bench
of release 1.0.1. Release 2.0 builds THRESHOLD_MIN into the RTL, so
``tb/prach_tb.sv`` holds these checks directly and ``tests/cases`` holds the
cases for THRESHOLD_MIN, which ``python3 model/gen_vectors.py`` writes with
the others. The checks joined existing runs, so the bench keeps its twelve
runs.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Run
     - Cases added
     - What it adds
   * - ``nodetect``
     - quiet, quiet_minimum
     - a quiet occasion (F = 0, T = 0) that reports the model's five
       peaks at THRESHOLD_MIN 0 and none at 1
   * - ``ranking``
     - straddle_low_threshold, straddle_high_threshold, straddle_no_minimum
     - THRESHOLD_MIN 25 with lags at S = 6,400 and 6,401, with T first below
       and then above the floor, then both lags at THRESHOLD_MIN 0
   * - ``ring +seed=1``
     - boundary_one_root, boundary_two_roots
     - the unused-address probe moves from 0x04 to 0x05. 0x04 gets its reset
       value, read-back, a write for another node, a write refused while
       locked, a commit during collection that applies to that occasion and
       one during processing that applies only to the next. Then commits of
       whole register sets placed onto the occasion boundary (see below)
   * - ``core_reset``
     -
     - THRESHOLD_MIN 64 committed before a core reset. The occasion after
       the reset runs on the defaults while the ring still reads 64
   * - ``ring_reset``
     - quiet_minimum
     - a ring reset clears 0x04 and a read follows in the first frame. A
       ring reset during a ``quiet_minimum`` occasion leaves the applied
       value in place. Then a read of 0x04 after a core reset with a ring
       reset swept over it (see below)
   * - ``resets_min +seed=1`` and ``+seed=2``
     -
     - writes and reads of 0x04 in the random ring traffic, and a read of
       0x04 in the first ring cycle after each reset, alone and together
       (see below)

Commits onto the occasion boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``ring`` the bench holds back the last beat of an occasion and places a
commit from 96 cycles before that beat to 32 cycles after it, halving the
interval until two commits one cycle apart fall on either side of the
boundary, which lies between commits taken 0 and 2 cycles after the last
beat (the commit's clk cycle is measured from the ring edge at which its
data word is taken, and can land one cycle off the one asked for). Each
commit changes the whole set, between ``boundary_one_root`` and
``boundary_two_roots``, which differ in ROOT_COUNT (1 and 2), THRESHOLD (16
and 50), THRESHOLD_MIN (32 and 10), ROOT[0] (29 and 83) and ROOT[1] (47 and
118). Each occasion must report exactly as the old set or as the new one, the
commit 96 cycles before the beat must apply to its occasion and the one 32
cycles after it to the next, and after a commit that waited the next occasion
must report as the new set.

The model shows that every set mixed from these two reports unlike both,
except threshold 50 with the rest of ``boundary_one_root`` and mixes that
differ from that set only in ROOT[1], which is unused at ROOT_COUNT 1
(Reference model, section Cases). That mix cannot be seen in any occasion, because a lag is a
candidate only when its sum exceeds both T and 256 x THRESHOLD_MIN, and F is
the same for every root, so of the four floors that two sets can mix, two are
always equal. The commits alternate in direction, so a core that applies
THRESHOLD at another point than the rest of the set shows as the mix of
threshold 16 with the rest of ``boundary_two_roots`` when the commit goes the
other way.

Reads of THRESHOLD_MIN between two resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring driver judges every frame by the reset timing of the interface. A
word taken at a ``ring_clk`` edge leaves two edges later unless the ring's
registers reset at the edge between, which they do from the third edge that
samples the pin low, so every word taken from the second such edge on is
dropped. Once the header of a frame is out, the driver sends its data word
even when a ring reset has started. A frame is answered when both
words leave, and it must then be answered exactly when the data word was
taken and the ring was still out of reset at the next edge. An answered
frame is checked like any other, whatever reset followed it. A frame that is
cut by a ring reset is lost by this rule, and the words that did leave are
checked against the same rule cycle by cycle.

In ``resets_min`` the random ring traffic also writes and reads 0x04, and the
bench follows the lock from the frames, because after a ring reset, a STATUS
read with bit 0 low or a served write the set stays unlocked until the next
served commit, so writes and commits must then be served and a read of 0x04
must return the last served write. Each reset alone is followed by a read of
0x04 in the first ring cycle after the reset ends, which must give 0 after a
ring reset and the ring's own value after a core reset.

The phases with both resets follow the core reset with the same read. When
the core reset comes first and the ring reset within 120 clk cycles, the
read must give the ring's own value, or be lost because the ring reset takes
effect before its data word leaves. When the ring reset comes first, the core
reset ends before the ring leaves its own reset, so the read in the ring's
first cycle after its reset, which must give 0, is also the first after the
core reset. Each ``resets_min`` run has eight random phases. Two of them
apply both resets with the read after the first reset between them, and the
second reset starts 0 to 120 clk cycles after that read. In the first of the
two the core reset comes first, and its read must give the ring's own value. In the
second the ring reset comes first, and the read after the core reset must
give 0.

At the end of ``ring_reset`` the same read is swept. THRESHOLD_MIN is set to
a new nonzero value, the read is sent so that a core reset of minimum length
ends in the ring cycle before its header is taken, and the ring reset pin
falls 0 to 120 clk cycles (in steps of 4) after the core reset pin. Every
answered read must give the value, the outcome may change only once, from
lost to answered, and both outcomes must occur. On the head's RTL the reads
with the ring reset 0 and 4 cycles after the core reset are lost and the 29
from 8 cycles on are answered. Each step is followed by a read of 0 after the
ring reset.

Gaps closed in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 listed three gaps of its bench, and release 2.0 closes them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Gap in release 1.1
     - Check now
     - Run
   * - a read of 0x04 after a core reset was discarded unanswered when a
       ring reset followed within about 65 clk cycles
     - the ring driver waits for the words of a frame cut by a ring reset
       and holds it to the reset timing, and the read is swept over the
       ring reset
     - ``resets_min +seed=1``, ``+seed=2``, ``ring_reset``
   * - commits at the boundary changed THRESHOLD and THRESHOLD_MIN only
     - commits change ROOT_COUNT, THRESHOLD, THRESHOLD_MIN, ROOT[0] and
       ROOT[1] together, between the two boundary cases
     - ``ring +seed=1``
   * - the four-state simulation did not cover THRESHOLD_MIN
     - reset value, read-back and the applied value on the defaults
       (Scan shift and four-state simulations, section Four-state
       simulation)
     - ``make xsim``

``signoff run signoff/prach.toml -j 4 --only
lock,design,bench,mutants,coverage`` passed every check with these runs: 16
of 16 bench items, 100% of lines (1,279 of 1,279) and of branches (593 of
593), 30 of 30 mutants over all modules and 19 of 20 in control logic. The
one survivor is mutant 110 in ``prach_doppler.sv``, as before (see Mutants).
The twelve runs simulate 2.49 ms, and the command took about 7 minutes (bench
68 s, coverage 70 s, mutants 294 s).

Each new check failed on a faulty copy of the RTL, made outside ``rtl/``,
and the release 1.1 bench passed all twelve runs on the first two.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Result
   * - THRESHOLD_MIN of the ring cleared from the ``ring_rst_n`` pin, ahead of
       the synchronizer
     - ``ring_reset`` fails at the first answered read of the sweep:
       "register 04 reads 0000, expected 000f under mask ffff (first frame
       after a core reset, a ring reset following)". The release 1.1 bench
       discarded that read.
   * - ROOT taken into the applied set when the core captures the committed
       set, ahead of the boundary
     - ``ring`` fails at the commit 33 cycles after the last beat: "commit
       from boundary_two_roots to boundary_one_root -33 cycles before the
       last beat: 8 records ending in 18288400000000000, as neither set"
   * - ROOT_COUNT taken in the same way
     - ``ring`` passes, and ``ring_reset`` fails on the end record of the
       occasion after a pending commit dropped by a ring reset ("expected
       1_8084000000000000, seen 1_808c000000000000")
   * - no reset of the ring's THRESHOLD_MIN, and then of the core's applied
       THRESHOLD_MIN
     - ``make xsim`` fails (Scan shift and four-state simulations, section
       Results)

Release 1.1 was signed off with its own configuration, which ran this
bench's checks of that release on the patched RTL: 100% of lines (1,279) and
of branches (593), 30 of 30 mutants over all modules and 19 of 20 in control
logic, with mutant 110 in ``prach_doppler.sv`` the one survivor (see
Mutants). On the RTL of release 1.0.1 the checks for THRESHOLD_MIN fail in the
``ring``, ``nodetect``, ``ranking``, ``core_reset``, ``ring_reset`` and
``resets_min`` runs. Those that release 1.0.1 cannot fail, because it has no
register to apply, each failed on a faulty implementation of the register or
on a scratch bench with a faulty expected value when release 1.1 was built.
