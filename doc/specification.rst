Bradano-PRACH specification
===========================

Bradano-PRACH detects random-access preambles of NTN reduced-capability
devices for one beam-hopping group of a regenerative satellite payload. An
occasion carries six repeated 139-point Zadoff-Chu blocks on four antenna
ports. For each configured root we correlate every port and block against the
root in the frequency domain, take a 256-point inverse transform to get the
correlation over 256 timing lags, sum the lag powers, and report up to eight
peaks per root, each with a residual Doppler estimate. The block is one flat
ASAP7 level, ``prach``, clocked at 1.0625 GHz (941 ps).

Ports, record formats, the configuration ring and its registers, resets and
every case where two requests meet are in the interface document
(Bradano-PRACH interface). This document gives the function, bit by bit, and the
structure that implements it. The reference model (in ``model/``)
computes exactly the function written here, and where the two disagree the
disagreement is a fault of one of them, to be fixed.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 2
     - samples per cycle through rotators and butterflies
   * - ``ROOTS_MAX``
     - 8
     - ``4 * LANES`` roots per occasion
   * - subcarriers
     - 139
     - per block, k = 0 to 138
   * - blocks
     - 6
     - per occasion, b = 0 to 5
   * - ports
     - 4
     - antenna ports, p = 0 to 3
   * - lags
     - 256
     - transform size, n = 0 to 255
   * - peaks
     - 8
     - largest number reported per root

``LANES = 2`` is the built value. The first synthesis at ``LANES = 4`` gave
76,489 cells, of which the transform alone took about 42,700, so two lanes come
nearest the planned 50,000 placed cells (``runs/``, first synthesis). At two
lanes each pass takes 128 cycles, a correlation 384 cycles, and the root count
per occasion halves with the lane count. ``LANES = 3`` does not divide 256.

Data flow
---------

Samples flow west to east.

1. **Ingest** (``prach_ingest``) accepts the 834 beats of an occasion after an
   accepted occasion strobe, checks the block length against ``tlast``, packs
   four consecutive subcarriers of one port into a 128-bit word and writes it
   to that port's ingest RAM.
2. **Reference** (``prach_reference``) generates, for each ingest word read by
   the transform, the four conjugate reference coefficients, and for the later
   passes the transform twiddles.
3. **Rotators** (``prach_rotator``, one per lane) multiply each sample by its
   coefficient.
4. **Transform** (``prach_transform``) runs the 256-point inverse transform in
   three passes through two working frames held in four register-file banks.
5. **Detector** (``prach_detector``) forms lag powers, accumulates them over
   the 24 correlations of a root in two accumulator register files, then
   derives the noise floor and threshold and selects the peaks.
6. **Doppler estimator** (``prach_doppler``) takes the peaks' complex values
   from a second sweep, forms block-to-block phase differences and refines an
   estimate per peak.
7. **Report** (``prach_report``) formats 64-bit records into a FIFO and sends
   them on the report stream.
8. **Sequencer** (``prach_sequencer``) orders roots, sweeps and passes.
9. **Configuration ring** (``prach_ring``) holds the register set in the
   ``ring_clk`` domain and hands committed sets to the core.

Arithmetic
----------

All values are two's complement integers. A complex sample has a 16-bit real
part I and a 16-bit imaginary part Q.

Rounding
   ``rhe(v, s)`` is v / 2^s rounded to the nearest integer, ties to the even
   integer. With ``q = v >>> s`` (floor) and ``r = v - q * 2^s``, the result is
   ``q + 1`` when ``r > 2^(s-1)``, ``q + (q & 1)`` when ``r = 2^(s-1)``, and
   ``q`` otherwise.

Saturation
   ``sat(v)`` limits v to [-32767, 32767]. Every rounding point saturates, so
   -32768 never leaves a rounding point.

Coefficient
   A coefficient is a complex pair (C_I, C_Q) of 14-bit integers in
   [-8191, 8191], scaled by 2^13. For an angle a the coefficient is
   ``(clamp(round(8192 cos a)), clamp(round(8192 sin a)))``, where ``round`` is
   to the nearest integer with ties away from zero and ``clamp`` limits to
   [-8191, 8191]. The value 1 is therefore 8191, not 8192.

Rotation
   ``rot(x, c)`` of a sample x = (X_I, X_Q) by a coefficient c is

   .. code-block:: text

      P_I = X_I * C_I - X_Q * C_Q
      P_Q = X_I * C_Q + X_Q * C_I
      rot = (sat(rhe(P_I, 13)), sat(rhe(P_Q, 13)))

   The rotator takes any 16-bit input, -32768 included.

Half sum and half difference
   ``hsum(a, b) = sat(rhe(a + b, 1))`` and ``hdif(a, b) = sat(rhe(a - b, 1))``,
   component by component. Each radix-2 level of the transform uses these, so
   the transform scales by 1/256 overall.

Multiplication by j
   ``j * (X_I, X_Q) = (-X_Q, X_I)``. It is exact and has no rounding point.

Reference sequence
------------------

A root index u (an 8-bit register value, taken modulo 139) defines the phase
index of subcarrier k:

.. code-block:: text

   phi(k) = (u * k * (k + 1) / 2) mod 139

The conjugate reference coefficient of subcarrier k is the coefficient of the
angle ``2 pi phi(k) / 139``. The hardware computes phi with second-order
recursions modulo 139, one per word position and read stream, since pass A reads words
from three places in a block (see below). For k and k + 4 in one lane,

.. code-block:: text

   phi(k + 4) = phi(k) + delta(k)       (mod 139)
   delta(k + 4) = delta(k) + 16 u       (mod 139),   delta(k) = u (4k + 10)

so no addition is chained across word positions. Each of the two rotators
serves two word positions. The coefficients come from a table of
139 entries generated by the model.

Transform
---------

One correlation is the inverse transform of the product of one port's block
with the conjugate reference:

.. code-block:: text

   X[k] = rot(Y[k], ref(k))   for k = 0..138
   X[k] = 0                   for k = 139..255
   x[n] ~ (1/256) sum_k X[k] exp(+j 2 pi k n / 256)

The sum is computed in three passes, radix 4, radix 8 and radix 8, each in 128
cycles at two samples a cycle. We write the input index as
``k = 64 a + d`` with ``d = 8 b + c``, and the output lag as
``n = n1 + 4 n2 + 32 n3`` (a, n1 in 0..3; b, c, n2, n3 in 0..7).

Radix-4 butterfly
   For inputs v[0..3], with one radix-2 level per line:

   .. code-block:: text

      s0 = hsum(v0, v2)    s1 = hsum(v1, v3)
      t0 = hdif(v0, v2)    t1 = j * hdif(v1, v3)
      out[0] = hsum(s0, s1)   out[2] = hdif(s0, s1)
      out[1] = hsum(t0, t1)   out[3] = hdif(t0, t1)

   This is the inverse 4-point transform ``out[m] = sum v[i] j^(i m)``, scaled
   by 1/4.

Radix-8 butterfly
   For inputs v[0..7], let w1 = coefficient of angle pi/4 = (5793, 5793) and
   w3 = coefficient of angle 3 pi/4 = (-5793, 5793).

   .. code-block:: text

      level 1, i = 0..3:  e[i] = hsum(v[i], v[i+4])
                          g[0] = hdif(v0, v4)
                          g[1] = rot(hdif(v1, v5), w1)
                          g[2] = j * hdif(v2, v6)
                          g[3] = rot(hdif(v3, v7), w3)
      levels 2 and 3:     radix-4 butterflies of e and of g

   The radix-4 butterfly of e gives out[0], out[2], out[4], out[6] from its
   outputs 0, 1, 2, 3 in that order, and that of g gives out[1], out[3],
   out[5], out[7]. The result is the inverse 8-point transform scaled
   by 1/8.

Pass A (radix 4)
   Group d (d = 0..63, one group every two cycles, in increasing d) takes
   ``X[d], X[d+64], X[d+128], X[d+192]`` as v[0..3] and writes
   ``A[n1][d] = out[n1]``. Inputs with k >= 139 are zero. The reference
   rotation is applied before the butterfly, so pass A has no twiddle.

Pass B (radix 8)
   Group (n1, c) takes ``v[b] = rot(A[n1][8 b + c], tw(d * n1))`` for b = 0..7,
   where ``tw(e)`` is the coefficient of angle ``2 pi e / 256``, and writes
   ``B[n1][c][n2] = out[n2]``.

Pass C (radix 8)
   Group (n1, n2) takes ``v[c] = rot(B[n1][c][n2], tw(4 c n2))`` for c = 0..7
   and gives ``x[n1 + 4 n2 + 32 n3] = out[n3]``.

Each twiddle angle is at most 196 steps of 2 pi / 256, and the twiddle table
has 256 entries generated by the model.

Ingest words and the corner turn
   Word m (m = 0..34) of a block holds subcarriers 4m to 4m+3 of one port,
   word position j (j = 0..3) holding subcarrier 4m + j. Pass A needs, for group d = 4m + j,
   subcarriers d, d + 64, d + 128 and d + 192, which lie in words m, m + 16,
   m + 32 and m + 48. Word m + 48 never exists, and word m + 32 exists only for
   m <= 2, so pass A reads words m and m + 16 for every m = 0..15, and word
   m + 32 for m = 0, 1, 2: 35 reads in 128 cycles, never past word 34 of the
   block. The two rotators apply the reference to each word as it is read,
   two subcarriers a cycle, and a corner-turn buffer then hands the lanes one
   group every two cycles. Position 3 of
   word 34 (k = 139) and every input with k >= 139 are forced to zero at the
   corner turn, data and coefficient alike, because the words of the next
   block follow word 34.

Working frames and banks
   After pass A the sample ``A[n1][8x + c]`` has frame index
   ``i = 64 n1 + 8 x + c``; pass B writes ``B[n1][c][n2]`` at the index with
   x = n2. Four banks hold the 256 samples of each of the two frames:

   .. code-block:: text

      bank(i)    = (n1 + x + (x >> 2) + c + (c >> 2)) mod 4
      address(i) = 8 x + c

   Each bank is a 64 x 64 register file. Bits 31:0 of a word hold the sample
   of frame 0 and bits 63:32 that of frame 1, with I in the low half of each
   sample. Pass A writes frame 0, pass B reads frame 0 and writes frame 1, and
   pass C reads frame 1 and writes nothing. The write mask selects the frame.
   The two samples of every cycle fall in two different banks when the lanes
   carry these pairs, in which each radix-2 butterfly of the first level (for
   reads) or the last level (for writes) finds both its operands in one cycle:

   .. list-table::
      :header-rows: 1

      * - Pass
        - Reads in one cycle
        - Writes in one cycle
      * - A
        - two subcarriers of an ingest word
        - n1 in {0, 2}, then {1, 3} of a group
      * - B
        - b in {i, i + 4} of a group, i = 0..3
        - n2 in {i, i + 4}, i = 0..3
      * - C
        - c in {i, i + 4} of a group, i = 0..3
        - none

   The groups and pairs go in this order. Pass A takes groups d = 0..63, with
   v[0] and v[2] (k = d and d + 128) in the first cycle of a group and v[1]
   and v[3] in the second, and writes (out[0], out[2]) and then
   (out[1], out[3]). Pass B takes groups (n1, c) with n1 = g >> 3 and c = g & 7
   for g = 0..31, reads b = i and i + 4 in cycle i of the group, and writes
   the pairs (out[0], out[4]), (out[2], out[6]), (out[1], out[5]) and
   (out[3], out[7]) in that order. Pass C takes groups (n1, n2) with n2 = g >> 2
   and n1 = g & 3, reads c = i and i + 4 in cycle i, and hands the detector
   its output pairs in the same order as pass B writes them. The bank function adds x >> 2 and
   c >> 2, so that b and b + 4 always differ by one bank. The model checks the
   128 cycles of every read and write set exhaustively.

Read during write
   Each bank word holds both frames, so a write to one frame and a read of
   the other can meet on one word. The register file does not define the read
   data then, and our model of it returns X. The delayed writes of pass A(n)
   run into the slot of pass C(n-1), which reads frame 1, while pass B writes
   only into the slot of a pass A, which reads no bank. The latency L of every
   pass is therefore at most 64 cycles, pass A writes addresses in increasing
   order, and pass C issues its groups with n2 = 0..3 (addresses 0 to 31) in
   its first 64 cycles. A(n) writes addresses of 32 and above during those
   cycles, so no bank reads the word being written. Within its own slot pass
   B reads frame 0 and writes frame 1 of the same banks, but a read and a
   write meet on one bank and address only within one group, which would take
   a latency below 2, and the radix-8 butterfly needs at least 4. The model
   checks this for every cycle of the schedule.

Pass schedule
   Passes run back to back in 128-cycle slots, in the order
   A(n), C(n-1), B(n), A(n+1), C(n), B(n+1), where n counts correlations. Each
   pass reads what a pass two slots earlier wrote, so any read-to-write
   latency up to 128 cycles would cost nothing, and the read-during-write rule
   above limits it to 64. All passes have the same latency, so in any cycle the
   write port of a bank serves at most one pass.

Detector
--------

Pass C hands the detector two lags a cycle, ``r`` and ``r + 128`` for one r in
0..127. A group (n1, n2) gives, in four consecutive cycles, r = q, q + 64,
q + 32 and q + 96, with q = n1 + 4 n2.

Lag power
   ``t[n] = (I^2 + Q^2) >> 12``, the upper 20 bits of the 32-bit power.

Accumulation
   For the 24 correlations of a root in sweep 1,
   ``S[n] = min(S[n] + t[n], 2^24 - 1)``, with the first correlation writing
   ``S[n] = t[n]`` without reading. With 16-bit I and Q the largest term is
   2^19, so 24 terms reach at most 12,582,912 and the saturation never acts.
   The saturating adder stays, and its saturating branch is excluded from
   coverage for this reason.

Accumulator RAMs
   Accumulator RAM h (h = 0, 1) holds at address a the sums of lag
   ``128 h + a`` in bits 23:0 and lag ``128 h + 64 + a`` in bits 55:32. The two
   lags of a pass C cycle thus fall into the same half of the same word of each
   RAM, which is read, added and written back under the write mask of that
   half in a three-cycle pipeline. Lags q and q + 64 share a word and come in
   consecutive cycles, as do q + 32 and q + 96. The detector reads each word
   once, for the first of its two lags, and keeps the other half for the
   second, so no word is read in a cycle in which it is written, even with idle
   cycles inside a pass, and each write touches only its own half. A lag is written once
   per correlation, so there is no read-after-write hazard.

Noise floor and threshold
   After the 24th correlation, ``F = (sum of S[n] over all 256 lags) >> 8``
   and ``T = (F * THRESHOLD) >> 3``, with the 8-bit THRESHOLD register in units
   of 1/8.

Peak selection
   A lag is a candidate when ``S[n] > T`` and ``S[n] > 256 * THRESHOLD_MIN``,
   both compared over all 24 bits of S. With THRESHOLD_MIN at 1, a lag with
   S = 256 is not a candidate and one with S = 257 is. The second compare was
   added in release 1.1 and gives a quiet beam (F = 0, so T = 0) an absolute
   floor, and with THRESHOLD_MIN at its reset value of 0 it changes nothing,
   because S is never negative. The peaks are the candidates with
   the largest S, at most eight, ranked from the largest; equal sums rank the
   lower lag first. The list is ready within 256 cycles of the last pass C
   output of the root's 24th correlation, which is before the first output of
   the root's next pass C.

Noise level needed
   The transform scales by 1/256 and the power is truncated by 2^12, so a weak
   input leaves every term at zero. For white noise of sigma LSB rms per
   component at the input, the lag value has ``sigma * sqrt(139) / 256`` rms per
   component and the mean term is about ``2 (sigma * 0.0461)^2 / 4096``. The
   floor is resolved (a mean term of at least 4) for sigma of at least about
   2,000 LSB. The test vectors use 4,000 LSB rms noise, a mean term of about
   16.

Doppler estimator
-----------------

Sweep 2 of a root repeats its 24 correlations in block-major order (blocks 0
to 5, ports 0 to 3 within a block) and captures, from pass C, the complex value
``v[i][p][b]`` of each peak i at its lag. After block b >= 1:

.. code-block:: text

   Z[i][b] = sum over p of v[i][p][b] * conj(v[i][p][b-1])      (exact, 36 bits)

and the phase ``theta[i][b] = cordic(Z[i][b])`` in units of 2^-16 turn. The
CORDIC is exactly this, with ``>>>`` an arithmetic shift (floor):

.. code-block:: text

   x = Re Z, y = Im Z, z = 0
   if x < 0:  x = -x, y = -y, z = 32768
   for i in 0..14:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
   theta = z mod 65536
   ATAN[i] = floor(atan(2^-i) * 65536 / (2 pi) + 0.5)

The five phases of a peak then issue back to back into the recursive update,
in 16-bit wrap-around arithmetic, where ``d >>> 2`` shifts the signed 16-bit
difference:

.. code-block:: text

   est = theta[i][1]
   for b in 2..5:  est = est + ((theta[i][b] - est) >>> 2)

The difference is formed before the shift. Note that
``est + (theta >>> 2) - (est >>> 2)`` is a different function (est 0x7000 and
theta 0x9000 give 0x3800, not 0x7800). The update is one cycle per phase: an
eight-way context select, a three-input 16-bit add and a hold mux. The final
``est`` is the reported Doppler, in 2^-16 turn per block.

Sequencer and throughput
------------------------

An occasion is processed once all 834 beats are in the ingest RAMs and the
previous occasion's end record has been queued. Its configuration is taken
when its first pass A is issued, and the root slot and root index travel with
each correlation's results to the detector, the Doppler estimator and the
report, so a configuration loaded for the next occasion never reaches the tail
of this one. For each
configured root slot s = 0..R-1, the sequencer runs sweep 1 (24 correlations,
block-major), then sweep 2 (24 correlations, block-major). The peaks of
sweep 1's last correlation n are known only during pass C(n+1), so the
sequencer issues A(n+1), B(n+1), A(n+2) and C(n+1) of sweep 2 before it can
decide. When the root has no peak it drops the rest of sweep 2, from B(n+2)
on, at a cost of at most two correlation slots.
The Doppler tail and the reports of a root overlap sweep 1 of the next root.
The ingest RAMs are released, and the ingest stream can reopen, after the
last pass A read of sweep 2 of the last root, or, when that sweep 2 is
dropped, once the drop is decided, which is after the speculative pass A
reads of sweep 2. Releasing after the last pass A of sweep 1 would let a new
occasion overwrite block 0 while the speculative passes still read it.

One correlation leaves the engine every 384 cycles at ``LANES = 2``. An
8-root occasion with a preamble on every root needs 8 x 48 x 384 = 147,456
cycles plus the pipeline fill and drain. The requirement is 150 us, or 159,375
cycles, counted from the last ingest beat of the occasion to the ``tlast`` of
its last report with ``m_axis_rpt_tready`` held high. At ``LANES = 4`` the
same held for 16 roots.

The report FIFO holds 16 records, more than one root's peaks and the end
record, so the engine keeps running while the MAC stalls for less than one
root's time. Beyond that the engine stalls at a slot boundary and no record is
lost.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Contents
   * - ``u_ing_ram0..3``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - one per port, word ``35 b + m`` holds word m of block b
   * - ``u_bank0..3``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - the two working frames
   * - ``u_acc0..1``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - the 256 lag sums, two per word

The macros have a typical view only (0.7 V, 25 C), so timing derates them by
10%. A read costs 218 ps, 240 ps derated, and setup and hold are 50 ps. The
ingest RAM has no write mask, so every write is a whole word. The register file
model shipped with the platform has the wrong ports, so ours
(``rtl/models/fakeregfile_64x64.sv``) is written from its Liberty view. No RAM
is reset. Every location is written before it is read.

Clocks, resets and scan
-----------------------

The block has two clocks. ``clk`` runs the core at 941 ps and ``ring_clk``
runs the configuration ring at 20 ns, asynchronous to it. In scan shift
(mode ``shift``) both run at 10 ns. The only signals that cross between them
are the two four-phase handshakes of the ring and their qualified data, each
request and acknowledge through a two-flop synchronizer (``prach_sync``).
The constraints bound these paths to one core period rather than cutting
them.

Each clock has its reset. ``rst_n`` and ``ring_rst_n`` are asynchronous at
the pin, pass through a two-flop synchronizer in their own domain, and the
registers then reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. The core reset passes one register more
(``core_reset_q``), which resets every ``clk`` register. The synchronizer's
own output clears the pin registers of ``s_axis_ing_tready``,
``m_axis_rpt_tvalid`` and ``m_axis_rpt_tlast`` one cycle earlier, so each of
those pins is the output of its own register and no handshake completes on the
edge at which the core resets. ``scan_mode`` holds the synchronized resets
inactive. What each reset clears, its edges and the minimum lengths are in
the interface document.

Clock gating is inferred at synthesis: every register group with a common
enable of at least four flops gets an ICG cell (109 at two lanes), whose test
enable is ``scan_en``. One further gate, ``u_engine_clock_gate``
(``prach_clock_gate``), stops the transform, detector and Doppler estimator
between occasions. After placement every flop except the first stage of each
synchronizer becomes a scan flop (``SDFHx1``, inverting output), stitched by
location into 17 chains: chains 0 to 15 hold ``clk`` registers, balanced
within one flop, and chain 16 holds the ``ring_clk`` registers, so no chain
crosses a clock.

Synthesis puts 80 of its gates behind the engine gate. Two gates and two
subtrees in a row cost about 100 ps of insertion delay, so after the
floorplan each such gate takes the engine gate's clock and the AND of both
enables (``flow/scripts/clock_gate_flatten.tcl``). Both latches are
transparent while the clock is low, so every gated clock pulse is unchanged.
The scan swap and the scan check see the same gates as before.

The tree builder builds the ``clk`` tree from the pin at mid-south, with
clock wires estimated on M5 and large LVT buffers. Before the build, every
gate with more than 260 sinks is split by region into copies with the same
enable and scan enable (``clock_gate_split.tcl``), so that no gated subtree
spans the die. Our scripts then rework the tree. Each macro gets a buffer of
its own at its clock pins, fed one level above the nearest leaf of the same
source (``clock_macro_pins.tcl``), and a gate copy that lies more than 10 um
from its subtree's first buffer is moved beside it. The tree builder's own
delay buffers are removed, because its delay model misjudges the gated
subtrees. ``clock_balance.tcl`` then pads each early clock gate, and after
that each early leaf net, with buffers in front of its pins until it lies
near the target, which is the latest gate's mean flop arrival but at least
379 ps on placement estimates (derived below). The settings are in
``flow/clock_tree.mk``.

After routing, ``make eco`` removes the balance pad nearest to each clock
pin that extraction puts later than 350 ps at SS, except above registers
that launch to an output, repairs hold and routes every net again from its
guides; ``make eco-vt`` then swaps cells for twins of the other threshold
voltage of the same shape: SLVT to LVT on the paths left within 2 ps of hold
at FF, and LVT to SLVT on the capture clock of hold misses left, on setup
misses within 3 ps at SS, on clock pins later than 349 ps at SS and on the
drivers of clock pins over 59.5 ps at TT. The requirement is at most 350 ps of insertion
delay and 80 ps of skew at SS and FF, counted over every flop and macro
clock pin, and ``make clock-report`` measures it.

The neighbours' port registers sit on their spine at 350 ps of insertion
delay, and we take the spine at 350 ps at every corner, because the statement
of work gives one latency for both. ``func.sdc`` times every ingest and
report port against the virtual clock ``clk_spine`` at that latency, and
sign-off checks setup and hold against it at SS and FF. The integrator can
move the spine within the window below and every port still meets setup and
hold. ``make spine-window`` measures it on the final layout: from the port
slacks against ``clk_spine`` it computes each bound, then times the ports
again with the spine at the bound and 1 ps beyond.

.. list-table:: Spine latency window, run 8 after ``make eco-vt`` (extracted)
   :header-rows: 1

   * - Corner
     - Lowest latency
     - Bound by
     - Highest latency
     - Bound by
   * - SS
     - 305.8 ps
     - setup of ``m_axis_rpt_tdata[30]``, +44.2 ps at 350 ps
     - 354.3 ps
     - setup of ``m_axis_rpt_tready``, +4.3 ps at 350 ps
   * - FF
     - 149.1 ps
     - hold of ``s_axis_ing_tdata[105]``, +200.9 ps at 350 ps
     - 350.2 ps
     - hold of ``m_axis_rpt_tdata[63]``, +0.2 ps at 350 ps

A spine built to 350 ps at SS from cells like ours arrives near 220 ps at FF
(our tree's FF to SS ratio is 0.63), well inside the FF window. The window
is narrow at SS, and at FF it ends 0.2 ps above 350 ps on the report
outputs' hold.

The floor of the balance target comes from those outputs. The 64 report data
registers sit behind one clock gate (``_87563_`` on run 8), and their outputs
must reach the pins after the spine's 350 ps plus 8 ps of uncertainty at FF.
To do that without hold delay they would have to launch near 314 ps at FF,
which is about 490 ps at SS, far over the 350 ps limit. So the outputs carry
hold buffers (on run 8 about 143 ps at FF between the register's output and
the pin), and the tree should launch their registers as late as the limit
allows. The balance pads a gate while its flops' mean arrival is at least
30 ps before the target, and the gate of the report registers needs exactly
two pads:

.. list-table:: Floor of the balance target, run 8 (late arrivals at SS unless noted)
   :header-rows: 1

   * - Figure
     - Value
   * - report registers on placement estimates, two pads
     - 369.0 to 375.4 ps, mean 372.3 ps
   * - delay of one gate pad (``BUFx4``)
     - 28.4 ps at SS, 14.3 ps at FF
   * - their mean with one pad
     - 372.3 - 28.4 = 343.9 ps
   * - the second pad is taken when the target is at least
     - 343.9 + 30 = 373.9 ps
   * - a third pad is taken when the target is at least
     - 372.3 + 30 = 402.3 ps
   * - the same registers extracted
     - 337.0 to 346.3 ps, so the estimates are 29.1 ps high at the latest (30.0 ps on the mean)
   * - the same registers at FF, extracted
     - 209.4 to 224.0 ps late, 179.8 to 187.3 ps early; FF to SS ratio 0.633 to 0.647 (0.625 over all flops)
   * - latest pin of the whole tree before the ECO
     - 380.6 ps estimated, 353.5 ps extracted (27.1 ps)
   * - latest pin after the ECO
     - 346.3 ps (``u_report.m_axis_rpt_tdata[60]_reg``), 3.7 ps under the limit

The floor must therefore lie from 373.9 ps up to, but not including,
402.3 ps. Below it the report registers lose a pad, about 14 ps at FF on
each of 64 outputs, and the tree stage's hold repair ran out of buffers
(RSZ-0060) in run 5 and in the replays of run 7's record with targets of
361.3 to 375 ps. The replays put the threshold between 375 and 379 ps on
this placement, 1 to 5 ps above our figure, most likely because the
balance measured before legalization and before the later rounds' pads. A
third pad would put the report registers near 375 ps extracted, over the
limit, and the ECO never removes a pad above a register that launches to an
output. We keep 379 ps. The
estimates at the latest pins run 27 to 30 ps above extraction on run 8 (42
ps on run 6, 70 ps on run 4's global-route estimates of an older tree), so
every other group padded to within 30 ps of the floor can land up to about
354 ps. The ECO removes those pads (seven on run 8), and the latest pin is
then a report register with 3.7 ps to spare. A placement that moves the
report registers needs the same figures measured again before its tree is
built.

Timing budget
-------------

The period is 941 ps at SS, 0.63 V, 100 C, with 5% OCV on cells and nets,
10% on the typical-only macros and 28 ps of setup uncertainty. Hold is
closed at FF with 8 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - bank read to lane register
     - 240 ps derated read, frame select, one 4:1 mux, wire; no exception
   * - lane register to bank write
     - mux and wire into 50 ps of setup
   * - rotator
     - input register and three stages
   * - butterfly
     - one radix-2 level with its rounding per stage
   * - accumulator
     - read registered, 24-bit saturating add in the next cycle, write
   * - Doppler update
     - one cycle: context select, three-input add, hold mux
   * - ingest and report ports
     - register at the pin, except ``m_axis_rpt_tready``

Port budgets count from our mean clock arrival, and again from a virtual
clock at the neighbours' 350 ps spine latency. For ``m_axis_rpt_tready``,
which reaches the enables of the report output registers through logic, that
leaves 941 - 470 - 28 = 443 ps when our tree is at 350 ps and
443 - (350 - L) ps for a tree of insertion delay L. The path needs about
170 ps, so the tree must be at least 77 ps at SS. At FF the neighbours hold
our outputs until 358 ps, so a faster tree needs hold delay on the report
outputs.

Floorplan
---------

The outline is a rectangle of about 1.4:1, long side east-west, sized for 46%
starting utilization: the cell area of the synthesized scan netlist plus the
macros, over the core. It was fixed at RTL freeze (commit ``8cd26d2``) and is
now a setting of the flow (``CORE_AREA`` and ``DIE_AREA`` in
``flow/config.mk``), so a change of synthesis settings no longer moves the die
that the top plans around. Data flow west to east sets the order.

.. list-table::
   :header-rows: 1

   * - Step
     - Value at RTL freeze
   * - scan netlist cells (50,671 cells, 6,839.77 um2, plus 9,189 scan flops swapped, +669.88 um2)
     - 7,509.65 um2
   * - macros (4 ingest RAMs, 4 banks, 2 accumulators)
     - 7,022.40 um2
   * - core area at 46%
     - 14,532.05 / 0.46 = 31,591 um2
   * - height at 1.4:1, to the 2.16 um grid (the least common multiple of the 0.27 um row and the 0.048 um M4 pitch)
     - sqrt(31,591 / 1.4) = 150.2 um, 70 steps = 151.2 um
   * - width, to the 0.432 um grid (0.054 um sites and 0.048 um M5 pitch)
     - 31,591 / 151.2 = 208.9 um, 484 steps = 209.088 um
   * - die, with a 2.16 um margin on each side for the pins
     - 213.408 x 155.52 um (33,189 um2)
   * - starting utilization in that core
     - 45.97%

The figures are from ``make synth`` of ``8cd26d2`` with that commit's flow
(``runs/reports/outline_freeze.txt``). The grid keeps whole rows and sites
and puts the M4 and M5 tracks at the same offset on every side, so that a
macro flush with an edge stays on track. Synthesis now only reports the
starting utilization of its scan netlist in the fixed core
(``flow/scripts/outline.tcl``), 46.04% for run 8. The floorplan check in CI
fails when it leaves 46% by more than 0.5 points. Half a point is about 1% of
the cells and macros, or some 500 average cells. The synthesis changes seen
since the freeze moved it by less than 0.1 point, while a change of half a
point is a change of the design that should reopen the outline with the
top's owner. The check was seen to fail on a synthesized netlist with
200 um2 of cells removed (45.41%).

.. list-table::
   :header-rows: 1

   * - Macros
     - Place (core coordinates, um)
     - Orientation
   * - ``u_ing_ram0``, ``u_ing_ram1``
     - south pair, x 18.6 to 70.3, flush with the south edge
     - MY and R0, pins facing an 18.3 um channel
   * - ``u_ing_ram2``, ``u_ing_ram3``
     - north pair, x 74.3 to 126.0, flush with the north edge
     - MY and R0, pins facing an 18.3 um channel
   * - ``u_bank0..3``
     - x 130.0 to 165.2, two on each side of an 18.4 um lane channel
     - MY on the west, R0 on the east
   * - ``u_acc0..1``
     - x 183.6 to 192.0, pins facing the detector
     - R0

The core is too short to stack two ingest RAMs (84 + 84 um plus halos), so the
pairs stand side by side and staggered, and the reference and rotators take
the pockets at the mouths of their pin channels. The clock pin at mid-south
falls between the south pair and the banks, under no RAM. Ingest and the
occasion strobe have their pins on the west edge, reports and the ring on the
east edge, scan on the north edge. Every macro has a halo of 2 um, stands on
the manufacturing grid, and no row narrower than 14 um is left beside one.

Since release 2.0 every pin stands exactly where release 1.1 had it, so that
the top takes new views without touching its floorplan.
``flow/scripts/pins_write.tcl`` wrote release 1.1's pins once into
``flow/pins/release_1_1.txt`` (layer and box of each of the 273 signal
pins), ``flow/scripts/pins.tcl`` places every pin from that file at the
floorplan, and the floorplan check compares every pin's box with it. The
clock pin keeps release 1.1's track and depth and is one M5 width wide
(0.024 um), since the kit's rule M5.W.3 (design rule manual, section M4 -
M5 Design Rules) allows no even multiple of that width; ``pins.tcl`` stops
on any pin whose width across its layer is not an odd multiple of the
layer's minimum width.

Spare cells
~~~~~~~~~~~

A fix after tape-out must be possible in metal alone, so the layout carries
spare cells. A group holds one scan flop (SDFHx1), two inverters, four
BUFx2 (a hold or delay fix needs more than one stage), two NAND2, two NOR2,
an AND2, an OR2, an XOR2, an AOI22 and an OAI22, all LVT, and a TIELO that
holds every gate input and the flop's D low. One group is 16 cells plus its
tie, 6.6 um of row or 1.78 um2.

The groups stand on a grid of 9 by 7 spots over the core, a pitch of
23.2 x 21.6 um, so that no point of the free area is more than about 16 um
from a spot. A spot that falls on a macro or its 3 um halo moves to the
nearest free point, and two spots closer than 15 um merge, which happens
in the two ingest RAM channels. South of the transform banks and between the
ingest RAMs and the accumulators, the transform's lane area, only every
other spot is kept, since the lanes are the congestion point and their logic
is the least likely to change. That leaves 49 groups, 833 cells with ties
and about 87 um2, 0.3% of the core. On release 1.1's placement the farthest
register of the ring, configuration, sequencer, detector, Doppler estimator
and report units lies 15.6 um from a group, inside the 25 um that we want.

``flow/scripts/spare_cells.tcl`` creates the groups after global placement,
before the scan stitch and the clock tree, and detailed placement legalizes
them with the rest. The gates, ties and tie nets are dont_touch. The spare
flops are not, because a dont_touch flop stops the tree builder. They are
clocked by ``clk`` from the tree and stitched into the nearest chain, so the
tree, the chains and their hold repair are built and signed off with them.
A later fix rewires only a spare flop's D and QN. Every spare instance is
named ``spare_NN_kind``. The starting utilization is still judged on the
synthesized netlist, which has no spares.

Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps at
5.4 um over the cells and denser M5 straps over the macros' M4 supply rails,
M7 straps at 6.4 um, and M8 and M9 straps at 24 um with the supply pins on
M9. Static IR drop must stay at most 3% per rail with 2.5 mW per ingest RAM
and 1.2 mW per register file. Each of the grid's M2-to-M5 via stacks leaves
an M3 piece of about 90 x 34 nm whose 34 nm edges and long edges face the
M3 tracks beside it. The kit's design rule manual (section M1 - M3 Design
Rules, rule M3.S.2) asks 25 nm between an edge of 36 nm or less and a
longer one, while the technology LEF gives the router only 18 nm from a
line end, so ``flow/scripts/pdn_keepout.tcl`` puts an M3 blockage 7 nm
beyond each piece, and routed M3 keeps 18 nm from the blockage and 25 nm
from the piece.

The plan put the Doppler estimator in the east beside the report unit, and
on run 8 its input, list and output registers are there, but the middle of
it is placed in the north-west pocket above the south ingest pair and west of
``u_ing_ram2`` (x below 74 um, y above 88 um). That middle holds 2,135 of its
3,646 registers: the block-pair products and their sums, the CORDIC, the
phase rows and a third of the earlier-block store. Its registers connect
almost only to each other (table below). No net of the ingest RAMs, the
sequencer or the report unit reaches it, so nothing pulls it east, and the
timing-driven placer is free to put this self-contained cluster where there
is room, here beside the ingest RAMs. Its 18 scan links to ingest registers
are a result of the place, since chains are stitched by location. The
records reach the report FIFO from the east part, whose 63 record
registers are placed among the FIFO entries, 0.4 to 47 um from them (the
worst hold path has 14.8 um of routed net). The paths to the 1,033 report
registers that they reach take 109 to 433 ps at SS and 50 to 157 ps at FF
from clock pin to data pin. At the worst they keep +414.3 ps of setup at SS
and +8.5 ps of hold at FF, against the design's worst of +2.5 ps and
+0.2 ps. The longest links are inside the
estimator, from the pocket to the update registers, and they keep +84.6 ps
of setup at SS. The place costs no margin that decides sign-off, so no
placement region is needed for timing.

.. list-table:: Registers of each unit connected through logic to the Doppler estimator, run 8 after ``make eco-vt`` (D pins; scan links left out)
   :header-rows: 1

   * - Unit
     - Into the pocket part
     - Out of the pocket part
     - Into the east part
     - Out of the east part
   * - Doppler, pocket part (2,135)
     - 2,051
     - 2,096
     - 93
     - 73
   * - Doppler, east part (1,511)
     - 80
     - 364
     - 1,405
     - 1,149
   * - transform
     - 4
     - 0
     - 82
     - 0
   * - detector
     - 4
     - 0
     - 272
     - 0
   * - sequencer
     - 0
     - 0
     - 1
     - 49
   * - report
     - 0
     - 0
     - 5
     - 1,033
   * - ingest, its RAMs included
     - 0
     - 0
     - 0
     - 0
