Run 11: release 1.0.1 attempt, make signoff of 56abdcd from a clean checkout
============================================================================

Commit ``56abdcd`` holds the new timing views and their check (run 10) and
the updated design review table. A clone of it beside the lock, with an
empty build folder, ran one ``make signoff NUM_CORES=8 SIGNOFF_JOBS=5``. It
ended ``make signoff: failed: views-check`` with exit 2 after 3 h 6 min.
Every other step passed, and ``signoff run --record`` ended ``SIGNOFF PASS
prach: 28 passed`` with the lock compared. ``56abdcd`` is therefore not a
release, and release 1.0.1 is not cut.

.. code-block:: text

   FAIL read: build/reports/views_check/slow/harness.log: the harness did not run to its end (exit 1)
   views-check: FAIL, 15 checks passed, 1 failed

   harness.log:
   [ERROR STA-0340] cannot open 'build/reports/views_check/slow/harness.tcl'.

Cause and fix
-------------

``make views-check`` passes relative folders, and the check ran OpenROAD
inside the harness's work folder with the script's relative path, which
does not exist from there. Run 10 had passed absolute folders, so it did not
show. Commit ``1e9e167`` runs the script by its absolute path. The fixed
check, run by hand on this run's build folder, gave the same 59 of 59 items
as run 10, line for line.

Layout
------

The layout repeated run 9. Every stage log from synthesis to the ECO's
report equals run 9's apart from paths, run times and Yosys's log hash,
which counts time. The router went 16,920 ... 0 and the ECO route 16,798 ...
0 violations, the ECO removed the same 7 balance pads, and the renewed
``runs/signoff.csv`` equals the committed one. The Liberty views, LEF and
netlists equal run 10's apart from the path in their first line, and the
clock, spine window and cell reports equal run 9's and run 10's apart from
paths.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Minutes
   * - start, clean clone of ``56abdcd``
     - 08:01:12
     -
   * - synthesis and outline report
     - 08:02:47
     - 1.6
   * - floorplan
     - 08:04:08
     - 1.4
   * - placement
     - 08:13:19
     - 9.2
   * - clock tree
     - 08:18:52
     - 5.6
   * - global route
     - 08:26:22
     - 7.5
   * - detailed route and fill
     - 09:27:27
     - 61.1
   * - final report and GDS
     - 09:30:49
     - 3.4
   * - ECO
     - 10:25:26
     - 54.6
   * - ECO report and GDS, ``make eco-vt``, report and GDS again
     - 10:32:19
     - 6.9
   * - ``signoff run --record`` at ``-j 5``
     - 10:53:00
     - 20.7
   * - views (corners side by side), clock reports, views check (failed),
       spine window, cell report, scan and four-state simulations
     - 11:07:25
     - 14.4
   * - ``signoff run --release`` at ``-j 8``
     - 11:21:15
     - 13.8

``signoff run signoff/prach.toml --release -j 8`` ran from the same clone,
beside the lock, after ``make signoff`` had failed. It does not judge our
own views check, and it passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 116 s
   PASS  drc          3 of 3 items passed, 733 s
   PASS  mutants      2 of 2 items passed, 824 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout picture of ``make picture-final`` equals release 1.0's byte for
byte.

Not done
--------

Release 1.0.1 needs one uninterrupted ``make signoff`` of a commit that
holds ``1e9e167``, and ``signoff run --release`` on it. That run did not fit
in this session.
