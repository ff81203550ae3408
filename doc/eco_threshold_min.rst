Release 1.1 ECO: THRESHOLD_MIN
==============================

Release 1.1 adds the ring register THRESHOLD_MIN (interface, section
Registers) and the second candidate compare ``S[n] > 256 * THRESHOLD_MIN``
(specification, section Peak selection). Release 1.0.1 is signed off, so the
change is made as an ECO on its final database, the ``eco`` variant after
``make eco-vt``. The RTL, the bench, the constraints and the layout scripts
of release 1.0.1 stay as they are, and ``make`` still rebuilds its database.

How the patch is made
---------------------

``make eco-source`` applies the patches in ``eco/threshold_min/`` to a copy
of ``rtl/``, ``tb/`` and ``tests/`` under ``build/eco/threshold_min/``, and
``make eco-synth`` synthesizes the patched RTL with the frozen synthesis
script. That netlist is ``files.synth`` of the ECO's sign-off.

``flow/scripts/eco_cones.py`` then compares the two synthesized netlists.
Registers that only the patched netlist has are new. The registers whose next
state the patch changes are listed in ``eco/threshold_min/changed_registers.txt``
with the reason for each, and the equivalence check of sign-off proves the
whole netlist against the patched RTL, so a register missing from that list
fails there. For each new and changed register the script takes the fan-in
cone from the patched netlist up to registers and ports. It stops earlier at
any net whose logic, up to the same registers and ports, equals a net of the
release 1.0.1 netlist whose driving gate is still in the database, and it
skips the synthesis buffers, which the flow removes before placement anyway.
Gate and net names differ between the two syntheses, so nets are matched by
structure, with pins of one group (A1 and A2) and groups of one size (the A
and B of AO22, every input of MAJ) free to swap.

``flow/scripts/eco_threshold_min.tcl`` reads the start database and the
script's list, then:

1. creates the cone's gates and the new registers (as scan flops) and
   connects them by register and instance name, moving each changed
   register's data pin onto its new cone;
2. removes the gates left without loads, repeating until none is left;
3. places each new cell at the mean place of the cells that it connects to,
   moves each new register beside the nearest register that shares its clock
   source in the patched netlist, and legalizes the new cells alone, with
   every existing cell locked and the fill taken out only where a new cell
   now sits;
4. hangs each new register on the clock leaf net of that neighbour, takes the
   scan enable of the nearest scan flop, and stitches the new registers of
   each domain into the chain link nearest to them (chain 16 for
   ``ring_clk``, chain 10 for ``clk``);
5. gives each register, gate or port that feeds three or more new pins a
   buffer of its own (118), sizes the new gates for setup on placement
   estimates with every existing cell and net dont_touch, puts up to four
   hold buffers in front of each data and scan pin of the new flops that
   holds less than 10 ps, and legalizes again;
6. lists every net that gained or lost a pin, and takes their wires away;
7. routes every signal and clock net again from its guides, as the closure
   ECO does. The global router's state is taken before the first edit, so
   the nets that the ECO does not touch keep their guides.

The route of the touched nets alone, with every other wire held as special
wires in a scratch session from the DEF (``make eco-route-held``,
``flow/scripts/eco_route_held.tcl``), is not clean on this database: the
router's count stays in the hundreds, and on small cases that it routes
clean, its checker on the spliced database still finds spacing markers
against held wires (run 14). The ECO therefore takes the full route, as the
design review's E3 provides. ``flow/scripts/eco_threshold_min_finish.tcl``
then fills the open sites, the flow's final report and GDS steps write the
``threshold_min`` variant, and the Vt swaps of ``make eco-vt``
(``flow/scripts/eco_vt.tcl``) mend the last hold misses on it
(``make eco-tmin-vt``). When misses remain, ``make eco-repair`` repairs
setup on the new gates and hold with buffers in fill sites, judged on the
extracted layout, and routes every net again from its guides.

What changes
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - From
   * - registers added
     - 24
     - 8 ``THRESHOLD_MIN`` flops (``ring_clk``), 8 captured and 8 applied
       copies in the core (``clk``)
   * - registers changed
     - 19
     - ``above[0..7]``, ``frame_refused``, ``status_refused``,
       ``ring_out_data[0..7]`` and ``ring_out_data[12]``
   * - gates added
     - 724
     - the cones of the new and changed registers up to kept nets; 8 x 60 to
       92 of them form the detector's compares
   * - buffers added
     - 118
     - one for each register, gate or port that feeds three or more new
       pins, and hold buffers before new flops (none on placement
       estimates)
   * - gates removed
     - 473
     - the old cones' gates and their repair buffers left without loads
   * - fill cells taken out
     - 833
     - under the new cells
   * - nets that gained or lost a pin
     - 1,394
     - the nets that the held route would route

Sign-off counts neither fill cells nor the sites they take. Its goals follow
from this table: ``cells_moved`` 0, ``cells_added`` the 866 new cells and at
most four hold buffers for each of the 48 data and scan pins of the new
flops (1,058 in all), and ``nets_rerouted``
at most every signal and clock net, since the full route takes them all
(66,895; sign-off counted 36,367 whose wires changed on run 14's first try).

Timing of the new paths
-----------------------

The ring registers and the ring read path run on the 20 ns ``ring_clk``. The
captured copies cross from the ring by the qualified scheme of the rest of
the committed set: the ring locks the set from the commit request, and the
core captures it only after the synchronized request, so their paths carry
the crossing's bound only. The applied copies take the captured ones at an
occasion boundary, one gate level on ``clk``. The critical new path is the
detector's compare: from ``list_key`` and ``product`` (the limit T) or from
the applied copy, through the 24-bit compares, into ``above[i]`` within one
941 ps cycle of ``clk``. The cone copies the limit compare too, because its
structure in the patched synthesis differs from release 1.0.1's.

On run 14's second try the compares missed setup at SS by up to 77.8 ps,
because they hung on flops and gates of release 1.0.1 that also drive their
own loads, and the applied copies drove their compare pins across the die
(slew up to 386 ps). A scan link from a captured copy, clocked behind the
capture gate, into an applied copy missed hold at FF by 19.1 ps. Every path
of release 1.0.1 kept its timing, since the untouched nets keep their
guides. The script now gives each source of three or more new loads a
buffer of its own and puts hold buffers in front of the new flops, which
holds +64 ps of setup or more on placement estimates. Sign-off on the
routed layout decides.
