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

The model computes each correlation once per root. Sweep 2 of the hardware
recomputes the same values, so the peak values for the Doppler estimator are
taken from the sweep 1 results.

Checks
------

``python3 model/prach_model.py --check`` runs the structural checks and prints
one PASS or FAIL line each. It exits with a non-zero status when any check
fails.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
   * - ``banks``
     - bank and address are a bijection of the 256 frame indices, and every
       cycle of pass A writes, pass B reads and writes and pass C reads touches
       four different banks
   * - ``accumulator``
     - the four lags of every pass C cycle fall into one word of each
       accumulator RAM, two lags in each
   * - ``reads``
     - pass A reads words 0 to 34 of a block once each (35 reads), word m + 32
       only for m <= 2, and the phase recursion of every lane gives phi(k)
   * - ``schedule``
     - in the slot order A(n), C(n-1), B(n) with and without idle slots, for
       every pass latency from 2 to 32 cycles, no bank port serves two
       accesses in a cycle, no bank reads the word being written, and every
       read returns what the pass two slots earlier wrote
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
the worst case (3.006 LSB over all 65,536 angles).

Each check can be seen to fail. ``--check --break NAME`` injects a fault into
the subject of check NAME before the checks run, for example a bank function
without its ``x >> 2`` term, pass C groups in reverse order, conjugated
twiddles, or the three-input form of the Doppler update. Every NAME in the table above is accepted.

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
``tests/cases/<case>/`` in about five seconds. All random data come from fixed
seeds, so the output is the same on every run.

Vector formats
--------------

Each case folder holds four files. The data files have no comment lines, and
``tests/cases/README.rst`` notes that they are generated.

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
       lag, amplitude, Doppler), noise level, peaks per root and the end-record
       flags that are set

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
     - 16
     - a preamble on every root at distinct lags, Doppler from 300 to 3000 in
       both directions, 4,000 LSB rms noise, threshold 24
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
     - 16
     - no configuration (end record bit 44 set), preambles on slots 0 and 15
   * - ``ranking``
     - 1
     - two equal noise-free preambles and threshold 4, so that 12 lags pass the
       threshold, sums tie inside the reported eight and across the cut

The workload runs at threshold 24 instead of the default 80. When all sixteen
roots carry a preamble of equal power, the other fifteen preambles add to the
floor of each root, and a peak reaches at most 139/16 (about 8.7) times the
floor, which is below the factor of 10 of threshold 80. At threshold 24 (three
times the floor) the weakest root of the case has its peak at 4.1 times its
floor, and every root runs both sweeps.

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
