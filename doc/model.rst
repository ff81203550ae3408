Reference model
===============

The reference model (``model/prach_model.py``) computes the function of
``prach`` bit for bit, as the specification states it, in plain Python
integers. Every rounding point, butterfly, pass and table of the specification
has a function of the same name in the model (``rhe``, ``sat``, ``rot``,
``radix4``, ``radix8``, ``pass_a``, ``pass_b``, ``pass_c``, ``correlate``,
``select_peaks``, ``cordic``, ``doppler_update`` and so on), so a unit bench
can compare any intermediate value. ``process_occasion`` takes the 834 beats of
an occasion with the applied configuration and returns the report records in
the order the report stream sends them. It needs Python 3.11 and nothing
outside the standard library.

Release 1.1 adds THRESHOLD_MIN to the configuration (``threshold_min``), and
``select_peaks`` then also requires ``S[n] > 256 * threshold_min``. A
configuration without it runs at 0 and gives the records of release 1.0.1.

The model computes each correlation once per root. Sweep 2 of the hardware
recomputes the same values, so the peak values for the Doppler estimator are
taken from the sweep 1 results.

Checks
------

``python3 model/prach_model.py --check`` runs the structural checks and prints
one PASS or FAIL line each. It exits with a non-zero status when any check
fails. The cycle sets of the bank, accumulator and schedule checks are built
from the pair table and the group orders of the specification, two samples a
cycle in 128-cycle slots (``slot_groups`` and ``pass_c_output_lags``).

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
   * - ``banks``
     - bank and address are a bijection of the 256 frame indices, each of
       pass A writes, pass B reads and writes and pass C reads touches every
       index once, and every cycle of them touches two different banks
   * - ``accumulator``
     - lags r and r + 128 of every pass C cycle go to RAM 0 and RAM 1 at the
       same address and half, and a cycle simulation of the three-cycle
       read-add-write over three correlations, with each write masked to its
       half, gives the exact sums and never reads a word in the cycle in which
       it is written
   * - ``reads``
     - pass A reads words 0 to 34 of a block once each (35 reads), word m + 32
       only for m <= 2, and the phase recursion of each of the four word
       positions gives phi(k)
   * - ``schedule``
     - in the slot order A(n), C(n-1), B(n) with and without idle slots, for
       every pass latency from 2 to 64 cycles, no bank port serves two
       accesses in a cycle, no bank reads a word in the cycle in which it is
       written (whichever frames the two address, so pass B against its own
       writes too), and every read returns what the pass two slots earlier
       wrote
   * - ``transform``
     - the three passes agree with a floating-point inverse DFT within 3 LSB,
       for a random input and a single impulse
   * - ``butterflies``
     - the radix-4 and radix-8 butterflies agree with the direct 4- and 8-point
       inverse DFT within 1 and 2 LSB
   * - ``doppler``
     - est 0x7000 and theta 0x9000 give 0x7800 in one update
   * - ``cordic``
     - the CORDIC is within 3 LSB of atan2 over a sweep of angles at large
       magnitude
   * - ``tables``
     - the W8 constants and a margin of every coefficient from a rounding tie

The radix-8 check keeps its inputs within 16383, because a full-scale W8
rotation saturates by design and would not match the DFT. The CORDIC bound is
3 LSB because the rounded step angles of 15 iterations add up to about 3 LSB in
the worst case (3.006 LSB over all 65,536 angles). The schedule check also
prints the smallest latency above 64 that fails, for the orders of the
specification 117 cycles (pass C reads a word that the pass A before it writes), so
the limit of 64 holds with margin.

Each check can be seen to fail. ``--check --break NAME`` injects a fault into
the subject of check NAME before the checks run, for example a bank function
without its ``x >> 2`` term, conjugated twiddles, or the three-input form of
the Doppler update. The schedule fault runs the pass C groups from n2 = 7 down
and writes the pass B pairs starting with (out[2], out[6]), so that both a
pass C read against pass A writes and a pass B read against its own writes
are reported. Every NAME in the table above is accepted.

Generators
----------

``python3 model/gen_tables.py`` writes ``rtl/prach_tables_pkg.sv``, the package
``prach_tables_pkg`` with three functions built as case statements.

.. list-table::
   :header-rows: 1

   * - Function
     - Argument
     - Result
   * - ``reference_coefficient``
     - ``phase[7:0]``, 0 to 138
     - ``{C_I[13:0], C_Q[13:0]}`` of angle 2 pi phase / 139, 0 above 138
   * - ``twiddle_coefficient``
     - ``exponent[7:0]``
     - ``{C_I[13:0], C_Q[13:0]}`` of angle 2 pi exponent / 256
   * - ``cordic_angle``
     - ``step[3:0]``, 0 to 14
     - ``ATAN[step]`` in 2^-16 turn, 0 for 15

``python3 model/gen_vectors.py`` writes the test vectors under
``tests/cases/<case>/`` in about seven seconds. All random data come from
fixed seeds, so the output is the same on every run.

The cases are grouped by the release that first needed them. By default the
generator writes every case up to release 2.0, which is what ``tests/cases``
holds. ``--release 1.0.1`` and ``--release 1.1`` write only the cases of that
release, byte for byte as it has them, so its bench can still be run, and
``--out FOLDER`` writes into another folder. Release 2.0 adds the two
boundary cases.

Vector formats
--------------

Each case folder holds four files. The data files have no comment lines, and
the README of ``tests/cases`` notes that they are generated.

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Contents
   * - ``beats.hex``
     - 33 hex digits
     - one ingest beat, all occasions of the case in order. The first digit
       holds flags (bit 0 is ``tlast`` as the source drives it), the other 32
       are ``s_axis_ing_tdata[127:0]``
   * - ``config.hex``
     - 6 hex digits
     - one ring register write ``{address[7:0], data[15:0]}``, applied in order
       through the ring before the first occasion and followed by a commit. An
       empty file means no writes and no commit, so the core runs on defaults
   * - ``expected.hex``
     - 17 hex digits
     - one report record, all occasions in order. The first digit is
       ``tlast``, the other 16 are ``m_axis_rpt_tdata[63:0]``
   * - ``case.txt``
     - text
     - the occasion count and numbers, configuration, preambles (root slot,
       lag, amplitude, Doppler), noise level, the engine time at 384 cycles a
       correlation, peaks per root and the end-record flags that are set

Every case assumes a core reset before its first occasion, so the occasions
are numbered from 0. None of the cases sets the strobe-overrun flag (end record
bit 42), because it depends on when the testbench drives a strobe. A testbench
that ignores a strobe expects the same records with bit 42 set in the next end
record.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Roots
     - Contents
   * - ``workload``
     - 8
     - a preamble on every root at distinct lags, Doppler from 300 to 3000 in
       both directions, 4,000 LSB rms noise, threshold 40
   * - ``two_occasions``
     - 2
     - occasion 0 with a preamble on slot 0 only (the last root drops its sweep
       2), then occasion 1 with a preamble on slot 1 only
   * - ``nodetect``
     - 1
     - noise only, the end record alone
   * - ``fullscale``
     - 2
     - inputs at +32767 and -32768 only, a block of constant samples and a
       pattern that saturates a pass B twiddle rotation
   * - ``ingest_error``
     - 1
     - an early ``tlast`` in block 1 and a missing one at the end of block 3,
       end record bit 43 set
   * - ``ring_config``
     - 3
     - threshold 64, root registers 25, 200 and 159 (taken modulo 139),
       preambles on slots 0 and 2
   * - ``defaults``
     - 8
     - no configuration (end record bit 44 set), preambles on slots 0 and 7
   * - ``ranking``
     - 1
     - two equal noise-free preambles and threshold 4, so that 12 lags pass the
       threshold, sums tie inside the reported eight and across the cut
   * - ``list_fill``
     - 1
     - four noise-free preambles and threshold 16, so that the seven largest
       sums come first in pass C order and ranks 7 and 8 tie at the cut
   * - ``stall``
     - 4
     - preambles on slots 1 and 3 and threshold 8, so that every root reports
       eight peaks (33 records) and a stalled sink stops the engine between
       two roots

The workload runs at threshold 40 instead of the default 80. When all eight
roots carry a preamble of equal amplitude A, every preamble adds to the floor
of each root, and with noise of sigma LSB rms per component a peak reaches
about 139 A^2 / (8 A^2 + 2 sigma^2) times the floor, 10.6 for A = 2,500 and
sigma = 4,000. That is too close to the factor of 10 of threshold 80.
Threshold 40 (five times the floor) lies in the middle: the weakest peak of the
case is 9.2 times its floor and no lag more than one away from a preamble lag
exceeds 2.7 times, a margin of about 1.85 on either side.

.. list-table:: Cases for THRESHOLD_MIN (``--release 1.1``)
   :header-rows: 1

   * - Case
     - Roots
     - Contents
   * - ``quiet``
     - 1
     - two weak preambles and 20 LSB rms noise, with lag sums of 1 to 49 that
       add up to 132, so F and T are 0 and THRESHOLD_MIN 0 reports the five
       nonzero sums
   * - ``quiet_minimum``
     - 1
     - the beats of ``quiet`` with THRESHOLD_MIN 1, so no lag is a candidate
   * - ``straddle_low_threshold``
     - 1
     - three noise-free preambles, with one block each tuned so that
       S[120] = 6,400 (256 x 25) and S[200] = 6,401, at THRESHOLD_MIN 25 and
       threshold 16 (T = 1,156). Lag 200 is reported and lag 120 is not. The
       largest sum, 68,640, lies above 2^16 while its low 16 bits do not
       exceed 6,400
   * - ``straddle_high_threshold``
     - 1
     - the beats of ``straddle_low_threshold`` at threshold 128
       (T = 9,248), so T removes both lags
   * - ``straddle_no_minimum``
     - 1
     - the beats of ``straddle_low_threshold`` at threshold 16 and
       THRESHOLD_MIN 0, so both lags are reported. A set mixed from it and
       ``straddle_high_threshold`` reports as one of the other two straddle
       cases

.. list-table:: Cases of release 2.0 (the boundary commits)
   :header-rows: 1

   * - Case
     - Roots
     - Contents
   * - ``boundary_one_root``
     - 1
     - twelve preambles, a strong, a medium and a weak one on each of roots
       29, 47, 83 and 118, and 1,500 LSB rms noise, at ROOT_COUNT 1,
       threshold 16, THRESHOLD_MIN 32 and ROOT[0..1] = 29, 47
   * - ``boundary_two_roots``
     - 2
     - the beats of ``boundary_one_root`` at ROOT_COUNT 2, threshold 50,
       THRESHOLD_MIN 10 and ROOT[0..1] = 83, 118, so that the two sets differ
       in every register that a commit carries

In the straddle cases at most three lags lie above lag 200, so either lag
would enter the list of eight if a compare let it through.

The two boundary cases serve the commits that the ``ring`` run places onto
the occasion boundary, where the bench must see one set or the other and
never a mix. The floor of a lag is the larger of T and 256 x THRESHOLD_MIN,
and F is the same for every root of one occasion (792 here), so the two
thresholds and the two minimums of the sets give four floors of which two are
always equal. Here they are 2,560 (threshold 16 with THRESHOLD_MIN 10),
4,950 (threshold 50 with THRESHOLD_MIN 10) and 8,192 (THRESHOLD_MIN 32 with
either threshold). The generator checks that each of the three floors gives
every root another list of peaks, with at least one peak at 8,192, and then
runs the model on all 32 sets that take each of ROOT_COUNT, THRESHOLD,
THRESHOLD_MIN, ROOT[0] and ROOT[1] from one set or the other. Of the 30
mixes, every one reports unlike both sets except three that report as
``boundary_one_root``: threshold 50 with the rest of that set, whose floor of
8,192 hides T, ROOT[1] = 118 with the rest, since ROOT[1] is unused at
ROOT_COUNT 1, and both together. The generator stops with an assertion if a
change of the cases breaks either rule.

A root with a peak costs 48 correlations of 384 cycles (18,432 cycles) and a
root without one about 26 (9,984 cycles), so the cases other than
``workload`` (147,456 cycles), ``defaults`` (96,768) and ``stall`` (73,728)
keep to three roots or fewer. Each ``case.txt`` gives the total.

Saturation in the transform
---------------------------

Because every input at k >= 139 is zero, only the reference rotation and the
pass B twiddle rotation can saturate. A pass A output with three nonzero inputs
(d <= 10) reaches a magnitude of about 34,750, and only that can exceed 32,767
after a twiddle. Every other pass B input has two nonzero inputs and stays
below 23,170, so the W8 rotations stay below 28,970 and the pass C inputs below
26,100. The butterflies add two values within +-32767 and halve them, so they
cannot saturate either. Their saturating logic stays in the RTL as the
specification requires, and the ``fullscale`` case prints the count of events
at each point.
