First synthesis and the lane count
==================================

The whole RTL was synthesized at ``LANES = 4`` with the flow's synthesis
script (``make synth``, flat, no ABC adder map, LVT, clock gates inferred) on
the RTL of the working tree after commit ``d38a7fe``. The statistics report
gave:

.. code-block:: text

   76489 1.69E+04 cells
   11266 3.29E+03   DFFHQNx1_ASAP7_75t_L
     120   31.493   ICGx1_ASAP7_75t_L
    5474  399.055   BUFx2_ASAP7_75t_L
    9072  396.809   INVx1_ASAP7_75t_L
   scan netlist cells               10820.85 um2
   macros                     10     7022.40 um2
   core 233.280 x 166.320 um (aspect 1.403), die 237.600 x 170.640 um

The transform engine synthesized alone gave 42,652 cells, of which the four
rotators took about 16,400 and the reference generator about 10,600.

The lane count is set from this run to come nearest the planned 50,000 placed
cells. At four lanes the placed count would be about 80,000, since placement
repair, hold buffers and the tree add to the 71,000 cells left once the
synthesis buffers are removed. At two lanes the rotators, coefficient ROMs,
butterflies and detector adders halve, which we estimate at about 21,000 cells
off the transform and 2,000 off the detector, so about 52,000 synthesized and
close to 50,000 placed. We therefore set ``LANES = 2`` and ``ROOTS_MAX = 8``.
The throughput holds: 8 roots x 48 correlations x 384 cycles is the same
147,456 cycles as 16 x 48 x 192.

At four lanes the top-level bench's ``workload`` run passed bit for bit with
``FIGURE occasion_cycles 147676``. That build is not kept.
