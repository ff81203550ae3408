Bradano-PRACH interface
=======================

This document gives everything that is seen at the ports of ``prach`` and in
its registers, fully enough to verify the block from it. The function behind
the ports is in the Bradano-PRACH specification.

Ports
-----

Every input and output of the ingest, strobe, report and ring interfaces is
registered at the pin, except ``m_axis_rpt_tready``, which reaches the enables
of the report output registers through logic in the same cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axis_ing_tdata``
     - in
     - 128
     - clk
     - one subcarrier of all four ports
   * - ``s_axis_ing_tvalid``
     - in
     - 1
     - clk
     - AXI4-Stream valid
   * - ``s_axis_ing_tlast``
     - in
     - 1
     - clk
     - last beat of a block
   * - ``s_axis_ing_tready``
     - out
     - 1
     - clk
     - AXI4-Stream ready
   * - ``occ_strobe``
     - in
     - 1
     - clk
     - start of an occasion, one cycle high
   * - ``m_axis_rpt_tdata``
     - out
     - 64
     - clk
     - report record
   * - ``m_axis_rpt_tvalid``
     - out
     - 1
     - clk
     - AXI4-Stream valid
   * - ``m_axis_rpt_tlast``
     - out
     - 1
     - clk
     - high on the end record of an occasion
   * - ``m_axis_rpt_tready``
     - in
     - 1
     - clk
     - AXI4-Stream ready
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 20 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_data``
     - in
     - 16
     - ring_clk
     - ring word from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ring word valid
   * - ``ring_out_data``
     - out
     - 16
     - ring_clk
     - ring word to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - ring word valid
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in mission mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - scan test mode, 0 in mission mode
   * - ``scan_in``
     - in
     - 17
     - clk, ring_clk
     - chain inputs; chain 16 is the ring chain
   * - ``scan_out``
     - out
     - 17
     - clk, ring_clk
     - chain outputs

In the RTL ``scan_out`` is driven low and ``scan_in`` is unread. The scan
chains are stitched after placement.

Ingest stream
-------------

A beat carries one subcarrier k of all four ports. Bits ``32p+15:32p`` are I
and ``32p+31:32p+16`` are Q of port p, two's complement. A block is 139 beats,
subcarriers 0 to 138 in order, with ``tlast`` on the last. An occasion is six
blocks, 834 beats.

A transfer happens in a cycle where ``s_axis_ing_tvalid`` and
``s_axis_ing_tready`` are both high. ``s_axis_ing_tready`` is low except
while an occasion is being collected. It rises within four cycles of an
accepted ``occ_strobe`` and stays high until the
834th transfer, after which it falls in the next cycle.

Occasion strobe
   ``occ_strobe`` opens an occasion. It comes in the same cycle as the first
   beat or at any time before it, and the 834 transfers that follow its
   acceptance form the occasion. Beats offered without an accepted strobe wait,
   since ``s_axis_ing_tready`` stays low. The strobe is accepted when the block
   is ready for a new occasion, that is, when no occasion is being collected
   and the previous occasion has released the ingest RAMs (after the last
   pass A read of sweep 2 of its last root, or, when that sweep 2 is dropped,
   once the drop is decided).
   A strobe that arrives while the block is not ready is remembered, one deep,
   and accepted as soon as the block is ready, so the frame timer needs no
   handshake. A strobe that arrives while one is already remembered is dropped
   and sets the strobe-overrun flag, which the next end record and the STATUS
   register show.

Format errors
   The beat count defines the structure. A beat with ``tlast`` high that is
   not the 139th of its block, or a 139th beat with ``tlast`` low, sets the
   ingest-error flag of the occasion. The beat is still taken, the count goes
   on, and the occasion is processed and reported as usual, with the flag in
   its end record and in STATUS.

Report stream
-------------

The report stream is an AXI4-Stream master. A record is held, unchanged, until
it is taken (``tvalid`` and ``tready`` high in one cycle). The records of an
occasion are, in order: for each root slot in increasing order, the peak
records of that root ranked from the largest sum; then one end record with
``tlast`` high. A root without a peak gives no record. When the engine has
finished the last root of an occasion, its Doppler estimates included, before
the sink has taken the records ahead of the end record, the end record is
already queued behind them, so every cycle with ``tready`` high then takes a
record until the end record has left.

Peak record
   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - 63
        - 0 (peak record)
      * - 62:59
        - root slot s, 0 to 7
      * - 58:56
        - rank, 0 for the largest sum
      * - 55:48
        - root index u as configured
      * - 47:40
        - lag n, 0 to 255
      * - 39:16
        - accumulated sum S[n]
      * - 15:0
        - Doppler estimate, 2^-16 turn per block, two's complement

End record
   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - 63
        - 1 (end record)
      * - 62:55
        - occasion number, counting accepted strobes from 0 after a core reset, modulo 256
      * - 54:50
        - number of roots processed
      * - 49:45
        - number of roots with at least one peak
      * - 44
        - the occasion ran on the default settings (no commit applied between the core reset and its first pass A)
      * - 43
        - ingest error in this occasion
      * - 42
        - a strobe was dropped after the previous end record entered the report FIFO
      * - 41:0
        - 0

Configuration ring
------------------

The ring carries 16-bit words, one per ``ring_clk`` cycle with
``ring_in_valid`` high. A frame is two valid words, a header and then a data
word, which may be separated by idle cycles. The node forwards every word,
changing only what is written below. Both pins are registered, so a word
presented on ``ring_in_data`` in cycle n leaves on ``ring_out_data`` in cycle
n + 2, and ``ring_out_valid`` follows ``ring_in_valid`` by two cycles. On idle
cycles ``ring_out_data`` carries the idle input data. A ring reset between a
header and its data word discards the frame. The master sends no word of a
frame that a ring reset cut, and sends the whole frame again.

Header word
   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - 15:14
        - operation: 0 none, 1 write, 2 read, 3 commit
      * - 13
        - done, set by the node that served the frame
      * - 12
        - refused, set by the node that refused the frame
      * - 11:8
        - hop count
      * - 7:0
        - register address

A node serves a frame whose done bit is 0 and whose hop count is 0, and
forwards it with done set, also when it refuses it, so that no later node
serves it. It forwards a frame with done 0 and a hop count
above 0 with the hop count lowered by one. Frames with done set, and operation
0, pass unchanged. The data word of a write carries the value, and that of a
read is replaced by the register's value. A commit ignores its address and
its data word.

Registers
   .. list-table::
      :header-rows: 1

      * - Address
        - Name
        - Bits
        - Reset
        - Access
      * - 0x00
        - ID
        - 15:0
        - 0x5052
        - read only
      * - 0x01
        - ROOT_COUNT
        - 4:0
        - 8
        - read, write
      * - 0x02
        - THRESHOLD
        - 7:0
        - 80
        - read, write
      * - 0x03
        - STATUS
        - 4:0
        - 0
        - read, write 1 to clear bits 4:2
      * - 0x04
        - THRESHOLD_MIN (release 1.1)
        - 7:0
        - 0
        - read, write
      * - 0x10 + s
        - ROOT[s], s = 0..7
        - 7:0
        - s + 1
        - read, write

Unused bits read as 0. Other addresses read as 0 and ignore writes, without
the refused bit. A write to ID changes nothing and carries no refused bit. ROOT_COUNT values of 0 are taken as 1 and values above 8 as
8, while the register reads back as written. THRESHOLD is in units of 1/8 of
the noise floor, and THRESHOLD_MIN in units of 256 of the lag sum (see the
Specification, section Peak selection). A root index is taken modulo 139.

THRESHOLD_MIN was added in release 1.1. In release 1.0.1, address 0x04 was an
unused address, so it read as 0 and ignored writes without the refused bit.
With THRESHOLD_MIN at 0, every report equals that of release 1.0.1.

STATUS
   .. list-table::
      :header-rows: 1

      * - Bit
        - Meaning
      * - 0
        - locked: a commit is pending and the set is locked
      * - 1
        - configured: the core has applied a commit since its last reset
      * - 2
        - a write or commit was refused (sticky)
      * - 3
        - an ingest error was reported by the core (sticky)
      * - 4
        - an occasion strobe was ignored by the core (sticky)

Bits 2 to 4 stay set until a write with a 1 in that bit clears them. When a
clear and a new event meet in one cycle, the bit stays set. Bit 1 follows the
core, so after a ring reset alone STATUS reads 0x0002 once the core has sent
its configured level again, which it does within sixteen ``ring_clk`` cycles.
Bit 1 shows an applied commit within sixteen ``ring_clk`` cycles of the apply,
so it can change after bit 0 has cleared.

Commit
   A commit locks the register set and raises a request into the ``clk``
   domain. While the set is locked, writes to ROOT_COUNT, THRESHOLD,
   THRESHOLD_MIN and ROOT and further commits are refused: they change nothing, the frame leaves with
   the refused bit, and STATUS bit 2 is set. Reads and writes to STATUS are
   served. The core loads the set at the next occasion boundary, which is
   the start of an occasion's processing (its first pass A). The core loads a
   committed set at once while no occasion is being processed, and an
   occasion whose processing is due waits the few cycles that a load in
   progress needs, so a set committed before an occasion starts applies to the
   whole of that occasion, and an occasion in process never sees a change. A
   commit applies to an occasion whose processing starts two ``ring_clk``
   cycles or more after the ring takes the commit's header, and to none whose
   processing started before that header.
   The core then raises an acknowledge, and the request and acknowledge fall
   in turn (a four-phase handshake). The set unlocks when the acknowledge has
   fallen.

Status transfer
   The core sends the configured level and the ingest-error and
   strobe-overrun events to the ring by a second four-phase handshake. Events
   stay held in the core until the ring has acknowledged them, so none is
   lost, and events that arrive during a transfer go with the next one. A core
   event or a change of the configured level shows in STATUS within sixteen
   ``ring_clk`` cycles while the ring is out of reset; after a core reset the
   core first waits 128 ``clk`` cycles.

Sampling across the clocks
   In the commit handshake the ring holds the set locked while its request is
   high, and the core captures the set two ``clk`` cycles after it sees the
   synchronized request rise and applies it only if it still sees the request
   high four cycles after the capture. A ring reset drops the request and
   resets the set on one edge, and the core sees the request fall within
   three ``clk`` cycles, so a set changed by a ring reset is never applied.
   This holds for any length of ring reset.

   In the status handshake the core loads the status word on the edge that
   raises its request and changes it only at its next request, after the
   acknowledge has fallen. A core reset drops the request but leaves the word,
   and the core sends nothing for 128 ``clk`` cycles after it. The ring takes
   the word in the first cycle in which it sees the synchronized request high,
   two to three ``ring_clk`` cycles after the request rises.

   The handshakes hold for a ``ring_clk`` period of 2 to 40 ``clk`` periods.

A read gives the value that the register holds in the cycle of its data word,
and a write takes effect in that cycle. A ring read and a status update that
meet in one ``ring_clk`` cycle give the value from before the update.

Resets
------

Each reset is asynchronous at the pin and passes through a two-flop
synchronizer in its own domain, after which the registers of the domain reset
synchronously. In the ring domain every register resets from the
synchronizer's output. In the core domain the synchronizer's output clears the
output pin registers of the ingest and report interfaces (``s_axis_ing_tready``,
``m_axis_rpt_tvalid`` and ``m_axis_rpt_tlast``), and one register after it
resets every other ``clk`` register one cycle later, so no handshake completes
on the edge at which the core's registers reset.

Counting as edge 1 the first rising edge of the domain's clock that samples
the reset pin low:

- Core: ``s_axis_ing_tready`` and ``m_axis_rpt_tvalid`` are low after edge 3,
  and the ingest and report pins complete no transfer from edge 4 on; every
  other ``clk`` register resets from edge 4.
- Ring: the ring drops every word sampled from edge 2 on, and
  ``ring_out_valid`` is low after edge 3.

Counted the same way from the first rising edge that samples the pin high,
edge 4 is the first ``clk`` edge and edge 3 the first ``ring_clk`` edge that
takes an input.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - 4 ``clk`` cycles
     - all ``clk`` registers: the occasion in process, reports not yet sent,
       the report FIFO, the applied configuration (back to defaults), the
       occasion number and the core side of both handshakes
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - all ``ring_clk`` registers: the register set (back to reset values),
       STATUS, the lock and the ring side of both handshakes

While a domain is in reset, no port of that domain accepts a transfer:
``s_axis_ing_tready`` and ``m_axis_rpt_tvalid`` are low and ``occ_strobe`` is
ignored, or ``ring_out_valid`` is low and ring words are dropped. RAM contents
are not cleared and are never read before they are written.

A reset of one domain alone leaves the other running.

- A ring reset during a pending commit drops the request. A request that the
  core sees fall before it has loaded the set is ignored, and the core keeps
  the set it has. A request already served completes the handshake.
- A core reset during a pending commit leaves the request up, and the core
  serves it after the reset ends, as a new commit.
- After a core reset the core runs on the default settings (the reset values
  of the registers) and shows, in STATUS bit 1 and in the end record, that it
  is not configured, until the next commit is applied.

Both resets may be asserted together, in any order and overlap. After both
end, the block behaves as after power-up.

Scan
----

``scan_mode`` high holds both synchronized resets inactive and enables the
clock gates through ``scan_en``. In mission mode both are low. Chains 0 to 15
hold ``clk`` registers and chain 16 holds ``ring_clk`` registers, so no chain
crosses a clock. The scan flops have an inverting output, so a chain inverts
at each flop.
