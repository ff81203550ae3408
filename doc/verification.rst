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
simulate about 1.8 ms and take about 8 s.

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
     - 22 us
   * - ``backpressure +seed=1``
     - ranking, backlog
     - report stalls longer than a root, then a full report FIFO while the
       last root pushes its records
     - 133 us
   * - ``ingest_error``
     - ingest_error
     - wrong ``tlast`` twice, a commit during collection, a dropped strobe,
       the STATUS sticky bits
     - 39 us
   * - ``ring +seed=1``
     - nodetect, ring_config
     - every register, unused addresses and bits, frames for other nodes,
       refusals while a commit is pending
     - 67 us
   * - ``core_reset``
     - nodetect, defaults, ring_config
     - core reset during ingest, processing and report output
     - 199 us
   * - ``ring_reset``
     - nodetect, ring_config
     - ring reset during a frame, a pending commit and a commit handshake
     - 68 us
   * - ``resets_min +seed=1`` and ``+seed=2``
     - nodetect
     - both resets at their minimum length, alone and together, at random
       points of random traffic and swept over the commit handshake
     - 503 us each
   * - ``fullscale``
     - fullscale
     - full-scale inputs that saturate the reference and pass B rotations
     - 37 us
   * - ``ranking``
     - ranking
     - tied sums inside the eight peaks and across the rank 7 cut
     - 20 us

The ``backlog`` case has three roots with eight peaks each, 25 records in all.
The report sink takes nothing until every root is through, so the FIFO and the
output register hold 17 records and the last root's Doppler tail waits. The
sink then takes one record every four cycles, so the last record of the root
is loaded while the FIFO is full and the tail waits in its flush state.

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
expressions it came from are unchanged.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before the backlog phase
     - With it
   * - all modules
     - 26 of 30
     - 27 of 30
   * - control logic
     - 17 of 20 (one proved equivalent)
     - 17 of 20 (one proved equivalent)

The backlog phase catches an inverted address bit of the Doppler phase store
(``phase_row``), which no other run did. The survivors are the peak list's
insertion in the detector (two), ``scan_mode`` on the ring reset, which
mission mode never raises, and three in the sequencer and the Doppler update.

Assertions and the first reset
------------------------------

Gate-level runs and a Verilator run with ``+verilator+rand+reset+2`` (random)
or ``+verilator+rand+reset+1`` (all ones) start every register at random,
the reset synchronizer included. Until the low on ``rst_n`` has passed the
two synchronizer flops, the units can see their reset high over a random
state for up to two cycles, and an assertion that only has
``disable iff (!rst_n)`` then judges that state. In ``prach_ingest`` and
``prach_doppler`` each assertion now also waits for ``reset_done``, which is
set once the reset has been seen for four cycles in a row, the specified
minimum. The flags have no other reader, so synthesis drops them with the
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
