release-1.0
===========

Release 1.0 is the final database of route-5: ``make gds`` on a fresh clone of commit 093c682 in an empty build folder (RTL of commit 2eb96c6), judged from the clone brought forward to commit c9d9862, whose only changes after 093c682 are records, the README, the scan enable trace of the project's scan check and the emptied pending list. No stage's inputs changed, so no stage ran again.

Command lines, in the clone's folder:

::

   make gds                                   # route-5, 8 threads a stage, 12 for detailed routing
   make signoff SIGNOFF_ARGS=--record         # signoff-5 and the project's own checks
   signoff run signoff/bira.toml --release -j 8 --out build/signoff/release

Verdict of the release run, with ``signoff/pending`` empty:

::

   SIGNOFF PASS bira: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared 20 figures with ``runs/signoff.csv`` as signoff-5 wrote it, and all 20 passed. Main figures of the release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - release run
     - runs/signoff.csv (signoff-5)
   * - Setup at SS
     - +13.3 ps
     - +13.3 ps
   * - Hold (worst, FF)
     - +1.0 ps
     - +1.0 ps
   * - Static IR drop (worst rail, VSS)
     - 1.21%
     - 1.21%
   * - Power on the workload at TT
     - 56.4 mW
     - 56.4 mW
   * - Routed wire
     - 549,568 um
     - 549,568 um

The hand-off views of the same database (``make views RUN=route-5``) passed their own check and are collected with a manifest of 16 files in ``build/handoff/``, naming commit c9d9862 and run route-5.

Tools: signoff 1.6d, OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, Icarus Verilog 13.0, Verilator 5.046. Time: route-5's stages took 110 minutes of run time from an empty build folder to the final database (detailed routing 84 of them, on 12 threads), signoff-5 about 23 minutes and the release run about 22 minutes on 8 cores.

What the release leaves open is listed in the README: the ECO's buffer round is not shown working, the clock tree's skew and group-spread aims and the hold-buffer aim are not met, detailed routing's first pass is no better than route-2's, and the port-slack table of the integration notes was not yet renewed from route-5.

After the release, the hand-off folder of the same database was collected again with the routed database and the cell-list reports of every stage, and the integration notes' port-slack, clock and scan tables were renewed from route-5 (runs/handoff-1.rst). The database and its figures are unchanged.
