Trial placement at two lanes
============================

The full design at ``LANES = 2`` was taken through detailed placement with
``make place NUM_CORES=8`` on the RTL of commit ``6a42c23`` and the flow of
commit ``de43411`` (the detector and Doppler files changed afterwards only
in the update loop and the accumulator read order). Synthesis took 2 minutes,
the floorplan 2, global placement 11 and the whole run 20.

.. code-block:: text

   50897 1.37E+04 cells                      (synthesis, macros included)
   core 209.088 x 151.200 um (aspect 1.383), die 213.408 x 155.520 um
   starting utilization  45.97% (target 46%)
   detailed place report_wns   wns max -17.78
   detailed place report_tns   tns max -663.43

The layout picture is ``img/trial_place.png`` (``make picture``). Macros are
outlined in red, pins are blue, and the cells of each unit take the color of
its registers: ingest blue, transform orange, detector green, Doppler
purple, report red, ring teal, sequencer grey. The four ingest RAMs stand as
two staggered facing pairs, the banks around the lane channel east of them,
and the accumulators east of the banks, as the floorplan plan says. The CI
floorplan check passed all 22 items on this database, among them the
starting utilization, the pin sides, the macro pairs and orientations, and
17 scan chains of 565 or 566 flops on ``clk`` and 136 on ``ring_clk``.

The worst setup path runs from the detector's lag-power register into the
write data of ``u_acc1``: the 24-bit saturating accumulation was mapped as
a ripple chain of 14 ``MAJx2`` cells (36 ps each), 1,231 ps of arrival
against 1,213 ps required. The worst placed slack, -17.8 ps, is within the
5% of the period (-47 ps) that the trial allows, so the RTL was not changed
for it. The cause is synthesis mapping the adder for area at
``ABC_CLOCK_PERIOD_IN_PS = 941``; a tighter synthesis target or a split of
the add across the existing three-cycle pipeline is the fix for the first
full pass.

The worst hold path before any hold repair is ingest write data into
``u_ing_ram3`` at FF, -14.4 ps, as expected for macro inputs, which the plan
gives about five hold buffers each after the clock tree.

Two observations were left for the first full pass. The Doppler estimator's
registers sit in the north-west corner, where the plan put them in the east;
nothing holds them there, and a placement region is the likely fix. Global placement at 8 threads took 11 of the 20 minutes.
