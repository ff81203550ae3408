Scan shift and four-state simulations
=====================================

Two short Icarus simulations cover what the sign-off command leaves to us.
The scan shift simulation shows that every chain of the layout shifts, with
the length and polarity that the flow stitched. The four-state simulation
shows that no control output of the RTL is unknown once reset has acted, and
that THRESHOLD_MIN leaves reset with a known value in the ring and in the
core.
Both fail on a fault, on a missing file or tool, on a build error and on a
time-out.

Scan shift simulation
---------------------

``make scan-sim`` simulates the gate-level netlist of the layout with
``scan_mode`` and ``scan_en`` high and ``clk`` and ``ring_clk`` both at
100 MHz. The resets are held inactive and every other input is idle.

The chain list that the flow writes at stitching (``scan_chains.txt`` in the
results folder) gives the flops of each chain in order. Before the simulation,
``flow/scripts/scan_trace.py`` follows each link of the list through the
netlist, through buffers and inverters only: from ``scan_in`` to the SI pin of
the first flop, from each QN to the next SI, and from the last QN to
``scan_out``. It counts the inverters on the links and reports a link that is
missing and a scan flop that is on no chain. The SDFH flops have only QN, so
a chain of L flops with i inverters on its links inverts when L + i is odd.
On the trial placement, chains 0, 5 and 10 (565 flops) inverted and the others
(566 and 136 flops) did not. On run 8's final netlist the chains hold 564 or
565 flops on ``clk`` and 136 on ``ring_clk``, and chains 2, 5, 7, 10, 13 and
15 invert.

The testbench (``tb/prach_scan_tb.sv``) shifts into every ``scan_in`` a
pattern 64 bits longer than the longest chain: a walking one, a walking zero,
and then a 16-bit LFSR sequence that differs from chain to chain. It runs
for the longest chain's length plus the pattern, 1,196 shifts, and from
shift L on, every ``scan_out`` must give the bit that entered exactly L
shifts earlier, with the chain's polarity, and never X. A chain that is cut,
shorter or longer fails. For a failing chain the testbench looks for the
delay and polarity at which its output would match, and prints them.

Cells are the kit's Verilog models (``verilog/stdcell`` of the platform),
which ``flow/scripts/sim_cells.py`` renames for the LVT, SLVT and RVT
suffixes into ``build/sim/asap7_cells.v``. The models have no delay, and
neither has the clock tree in the netlist, so a flop behind a clock gate or a
clock buffer would see its neighbour's new value. ``sim_cells.py`` therefore
gives every flop and latch output 50 ps. The macros use the models in
``rtl/models/``. The kit's own ``fakeram_256x128`` model does not parse in
Icarus, so ``rtl/models/fakeram_256x128.sv`` stands in for it.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``NETLIST``
     - ``$(RESULTS)/6_final.v``
     - netlist to simulate
   * - ``SCAN_CHAIN_LIST``
     - ``$(RESULTS)/scan_chains.txt``
     - chain list of the same flow build
   * - ``SIM_BUILD``
     - ``build/sim``
     - cells, logs and the compiled simulation
   * - ``SCAN_SIM_TIMEOUT``
     - 1800 s
     - limit of the simulation run

Make writes the netlist of any stage from its database when ``NETLIST``
names it under ``build/sim/``. For example ``make scan-sim
NETLIST=build/sim/3_place.v`` writes the placed netlist from ``3_place.odb``
and simulates it, and ``NETLIST=build/sim/6_final.v`` does the same from
``6_final.odb``.

Four-state simulation
---------------------

``make xsim`` simulates the RTL of ``design.json`` with the register-file
model and the RAM model of ``rtl/models/``. Every register starts at X, which
is the Icarus default. Both reset pins are low from the start, ``rst_n`` for
four ``clk`` cycles and ``ring_rst_n`` for four ``ring_clk`` cycles, the
specification's minimum lengths. Data inputs are X while their valid is low,
so a control that uses them unqualified shows up as X.

The block first stays idle in mission mode for 4,000 ``clk`` cycles. The
testbench then reads THRESHOLD_MIN over the ring, writes 0x5A to it and reads
it back, and finally runs the ``defaults`` case from ``tests/cases`` up to
its first record. That case runs on the default settings, so its first
record (the peak of root 0, after sweep 2 of that root) depends on the reset
value of the core's applied THRESHOLD_MIN as well as on the ring's register.
Stopping there keeps the run near 40 s instead of the three minutes of all
eight roots.

The core's output pin registers (``s_axis_ing_tready``, ``m_axis_rpt_tvalid``
and ``m_axis_rpt_tlast``) clear at the third rising edge of ``clk`` that
samples the reset pin low, one edge before the other core registers, and
every ring register resets at the third such edge of ``ring_clk``. After the
third edge of each clock, and until the first record, every control output is
sampled once a cycle, at the falling edge, and must be 0 or 1:

.. list-table::
   :header-rows: 1

   * - Output
     - Checked
   * - ``s_axis_ing_tready``, ``m_axis_rpt_tvalid``, ``m_axis_rpt_tlast``, ``scan_out``
     - every ``clk`` cycle
   * - ``ring_out_valid``
     - every ``ring_clk`` cycle
   * - ``m_axis_rpt_tdata``
     - while ``m_axis_rpt_tvalid`` is high
   * - ``ring_out_data``
     - while ``ring_out_valid`` is high

In addition the first read of THRESHOLD_MIN must give exactly 0x0000, the
read back 0x005A, and the first record must equal the first line of the
case's ``expected.hex`` with no X. The two data buses may be X while their
valid is low, and the simulation prints this with its result. Icarus ignores
the concurrent assertions of the RTL (``-gsupported-assertions``), which the
bench checks under Verilator.

Results
-------

The scan shift simulation was run on the placed netlist (``3_place``) and on
the netlist after the clock tree (``4_cts``). The final netlist has not been
simulated yet, since the flow has not reached it. Each fault below was made
in a scratch copy of the sources.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``scan-sim``, placed netlist
     - PASS, 17 chains, no mismatch and no X
     - 2 min 31 s
   * - ``scan-sim``, netlist after the clock tree (1,100 clock buffers)
     - PASS, 17 chains, no mismatch and no X
     - 3 min 1 s
   * - ``scan-sim``, placed netlist with the SI of flop 300 of chain 5 left open
     - FAIL, chain 5 gives X in all 631 compared bits
     - 2 min 21 s
   * - ``scan-sim``, placed netlist with flop 199 of chain 9 bypassed
     - FAIL, chain 9 returns the pattern after 565 shifts, inverted
     - 2 min 27 s
   * - ``xsim``, idle only (before THRESHOLD_MIN was covered)
     - PASS, no output unknown
     - 1 s
   * - ``xsim``, idle only, RTL with the reset of the report FIFO count removed
     - FAIL, ``m_axis_rpt_tvalid`` X from 6.6 ns on
     - 1 s
   * - ``xsim``
     - PASS, no output unknown, THRESHOLD_MIN reads 0x0000 and then 0x005A,
       first record 0x0001_2100_3713_01B1 (``tlast`` low) as expected
     - 41 s
   * - ``xsim``, ring register THRESHOLD_MIN without its reset
     - FAIL, the first read gives 0x00XX and ``ring_out_data`` is X while
       valid
     - 41 s
   * - ``xsim``, the core's applied THRESHOLD_MIN without its reset
     - FAIL, no record within 30,000 cycles of the occasion
     - 41 s
