Release 1.1 ECO: THRESHOLD_MIN
==============================

Release 1.1 is built from its own commit, ``728c1a1``, by ``make signoff``
on a clean checkout of it. Since release 2.0 the head holds THRESHOLD_MIN in
its RTL and bench, and the patches, the configuration
``signoff/prach_eco.toml``, the make targets and the scripts that this
document names exist only in that commit and the ones before it.

Release 1.1 adds the ring register THRESHOLD_MIN (interface, section
Registers) and the second candidate compare ``S[n] > 256 * THRESHOLD_MIN``
(specification, section Peak selection). Release 1.0.1 is signed off, so the
change is made as an ECO on its final database, the ``eco`` variant after
``make eco-vt``. The RTL, the bench, the constraints and the layout scripts
of release 1.0.1 stay as they are, and ``make`` still rebuilds its database.

The patch gives the floor test registers of its own: ``above_min[i]`` takes
``S > 256 * THRESHOLD_MIN`` at the same step at which ``above[i]`` takes
``S > T``, and the count of candidates reads both. ``above[i]`` keeps release
1.0.1's logic, so its compare against T, the path that sets release 1.0.1's
setup slack, stays as the layout built it. Run 14 wrote both compares into
``above[i]``: synthesis then built the compare against T anew, the ECO copied
it with the rest of the cone, and the copy missed setup by 77.8 ps.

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
   buffer of its own (32), sizes the new gates for setup on placement
   estimates with every existing cell and net dont_touch, puts up to four
   hold buffers in front of each data and scan pin of the new flops, and
   of the scan pin that follows each stitched segment, that holds less than
   35 ps on placement estimates (78 buffers), and legalizes again;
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
     - 32
     - 8 ``THRESHOLD_MIN`` flops (``ring_clk``), 8 captured and 8 applied
       copies in the core, and the detector's 8 ``above_min`` flops (``clk``)
   * - registers changed
     - 15
     - ``peak_count[0..3]``, ``frame_refused``, ``status_refused``,
       ``ring_out_data[0..7]`` and ``ring_out_data[12]``
   * - gates added
     - 365
     - the cones of the new and changed registers up to kept nets; 21 to 30
       for each floor compare
   * - buffers added
     - 110
     - 32 for sources that feed three or more new pins, and 78 hold buffers
       before new flops and the two scan links out of them
   * - gates removed
     - 92
     - the old count logic and its repair buffers, left without loads
   * - fill cells taken out
     - 612
     - under the new cells
   * - nets that gained or lost a pin
     - 879
     - the nets that the held route would route

Sign-off counts neither fill cells nor the sites they take. Its goals follow
from this table: ``cells_moved`` 0, ``cells_added`` the 429 cells of the
cones, the flops and the source buffers and at most four hold buffers for
each of the 64 data and scan pins of the new flops and the 2 scan links out
of them (693 in all), and
``nets_rerouted``
at most every signal and clock net, since the full route takes them all
(66,895; sign-off counted 36,367 whose wires changed on run 14's first try).

Timing of the new paths
-----------------------

The ring registers and the ring read path run on the 20 ns ``ring_clk``. The
captured copies cross from the ring by the qualified scheme of the rest of
the committed set: the ring locks the set from the commit request, and the
core captures it only after the synchronized request, so their paths carry
the crossing's bound only. The applied copies take the captured ones at an
occasion boundary, one gate level on ``clk``. The floor compares run from
``list_key`` and the applied copy into ``above_min[i]``: an 8-bit compare
of ``S[15:8]`` with M and OR terms of the other bits, 21 to 30 gates, with
more than 200 ps of setup to spare on placement estimates. The count of
candidates adds one AND gate a term in front of ``peak_count``, one cycle
after ``above`` and ``above_min`` are taken. The compare against T into
``above[i]`` is release 1.0.1's and is not touched.

Hold is the harder side: the new flops hang on existing leaves, and the
captured copies sit behind the capture gate, whose leaves arrive early, so
a scan link out of them into a later leaf holds little. The script buffers
each data and scan pin of the new flops, and the scan pin of the flop of
release 1.0.1 that follows each stitched segment, until it holds 35 ps on
placement estimates; the routed layout read hold up to 29 ps worse than
those estimates on run 14.

Every net is routed again, so the paths of release 1.0.1 move by a few
picoseconds. On run 15's second try and again in the release run (run 16)
the worst setup path (the report stream's ``m_axis_rpt_tready`` into
``u_report.count``) held +0.02 ps at SS against +2.5 ps on release 1.0.1,
the report outputs held +2.5 ps of hold at FF against +0.2 ps, and sign-off
passed. The margin on that input is gone, so any change to the ECO that
moves its wires must be judged by sign-off again before a release run.
