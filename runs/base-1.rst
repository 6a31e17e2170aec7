base-1: release 1.1 rebuilt from its commit, the start of release 1.2
=====================================================================

base-1 is release 1.1's build made again from its own commit, as the start database of release 1.2's ECO. The Makefile exports commit 640f67a with ``git archive`` into ``build/base`` and runs that commit's own Makefile there, first through GDS and then its sign-off, so that a fresh clone of release 1.2 rebuilds its start from committed files alone. Release 1.1's own build had been made in two steps (runs/release-1.1.rst), and this run was to show that one build of commit 640f67a gives the same database.

Run
---

The run was started as ``make base`` in the working copy, with the base rule that commit 9062e1c holds, with 8 threads a stage and 12 for detailed routing, as the exported Makefile sets them. Its first attempt was stopped in detailed routing. A dry run (``make -n``) of a later ECO target, started 34 minutes after the base, still runs the lines that call ``make``, so it began a second build of the base in the same folder and a second detailed route of the same database, and the kernel's out-of-memory killer ended the first route (26.8 GB) after 1,464 s. The second ``make`` found every stage before routing up to date by its input records and carried the build through routing, fill, the ECO stage and GDS, then into its sign-off. No stage ran twice to completion, and the routed database comes from one detailed route. The stamps that the Makefile writes after each step, ``build/base/flow.done`` and ``build/base/done``, were written by hand with the same content, since the build that finished was not the Makefile's own recipe but the one that the dry run had started.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - base-1 (s)
     - route-8 (s)
   * - synthesis
     - 127
     - 199
   * - floorplan, scan, grid
     - 21
     - 25
   * - global placement
     - 404
     - 496
   * - placement
     - 230
     - 259
   * - clock tree
     - 273
     - 304
   * - repair after the tree
     - 235
     - 308
   * - global routing
     - 210
     - 260
   * - detailed routing, 12 threads
     - 7,626 (the stopped attempt, 1,464, not counted)
     - 6,739
   * - fill
     - 39
     - 55
   * - ECO stage
     - 181
     - 160

Detailed routing shared the machine with other work for most of its time, which is why it took 15 minutes longer than route-8's. Its markers per pass were route-8's: 23,915 after the first pass, 4,117 after the second, 0 at the end.

Result
------

The final database is the same file as route-8's, byte for byte, and so are the routed and filled databases and the final netlist and DEF. The SPEF of the fill and final stages differ from route-8's only in their date line.

::

   6_route.odb identical
   6_fill.odb identical
   6_final.odb identical
   6_final.v identical
   6_final.def identical

Sign-off
--------

The exported commit's own ``make signoff`` ran its project checks and ``signoff run signoff/bira.toml`` (signoff-base1). Every own check passed (floorplan, SLVT share 8.0%, cell list, four-state reset, scan shift, clock report at SS, TT and FF, cell-list summary of the twelve stages), and the verdict was

::

   SIGNOFF PASS bira: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s

Against signoff-8 (runs/signoff.csv of commit 640f67a and its full report), 100 of the 101 figures in the report are equal, among them setup +28.5 ps at SS, hold +5.4/+6.3/+1.4 ps at SS/TT/FF, 55.38 mW, IR drop 1.24% on the worse rail, 531,472 um of wire and 702,342 vias. The one that differs is the RTL simulation's run time (14.4 s in signoff-8, 18.9 s here). The check counts differ by two: the lock check has nothing to compare in the exported folder, which has no locked copies beside it, and the record check, which signoff-8 wrote rather than compared, passed here. This closes release 1.1's note that its build had been made in two steps: one build of its commit gives the same database and the same sign-off figures.
