release-1.1
===========

Release 1.1 is the final database of route-8: ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit c3e5f02 in an empty build folder (RTL of commit 2eb96c6), whose ECO stage and the stages after it ran again once the clone was brought to commit 3e86f3e, which changes the ECO's hold round (runs/route-8.rst). The release run was made on the clone brought forward to commit 640f67a, whose only change after 3e86f3e is ``runs/signoff.csv`` as signoff-8 wrote it, so no stage ran again.

Command lines, in the clone's folder:

::

   make signoff SIGNOFF_ARGS=--record         # route-8 at c3e5f02: signoff-8a, failed hold by 0.2 ps
   git pull                                   # to 3e86f3e
   make signoff SIGNOFF_ARGS=--record         # ECO stage onward again; signoff-8 and the project's own checks
   git pull                                   # to 640f67a, runs/signoff.csv recorded
   signoff run signoff/bira.toml --release -j 8 --out build/signoff/release
   make -j 3 views RUN=route-8               # hand-off folder
   make -j 3 port-slack
   make pins RUN=route-8                      # runs/pins.txt
   make picture                               # runs/bira_plan.png

Verdict of the release run, with ``signoff/pending`` empty:

::

   SIGNOFF PASS bira: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared 20 figures with ``runs/signoff.csv`` as signoff-8 wrote it, and all 20 passed (``PASS  record  20 of 20 items passed``). Main figures of the release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - release run
     - runs/signoff.csv (signoff-8)
   * - Setup at SS
     - +28.5 ps
     - +28.5 ps
   * - Hold (worst, FF)
     - +1.4 ps
     - +1.4 ps
   * - Static IR drop (worst rail, VSS)
     - 1.24%
     - 1.24%
   * - Power on the workload at TT
     - 55.4 mW
     - 55.4 mW
   * - Routed wire
     - 531,472 um
     - 531,472 um
   * - Cell area
     - 9,509 um²
     - 9,509 um²

Against the targets of release 1.1, the README's aims table gives each figure with its run. Met: the verdict, the mean insertion (312 ps at SS against at most 350), clock power (4.91 mW against at most 5.0), the scan enable's depth (6 against at most 12), utilization (60.5% against below 61.4%) and total power (55.4 mW against below 56.4). Not met after well-founded attempts, with their best figures: the skew and group spread at SS (65.6 and 24.7 ps against 50 and 20; best skew 63.1 ps on route-6) and the hold buffers (3,680 against 2,200; five attempts, runs/route-8.rst). Against release 1.0 every sign-off check still passes, setup at SS and hold at FF are better, and five figures moved the wrong way within their limits (README).

Hand-off
--------

``make views RUN=route-8`` on the same database and commit, run alongside the release run, passed its views check (every Liberty arc within 4.4 ps of flat timing at SS, 3.6 ps at TT and 4.1 ps at FF, largest at ``fuse_valid``) and wrote 30 files (457 MB) to ``build/handoff/`` with ``manifest.json`` and ``sha256sums.txt``, naming commit 640f67a, run route-8 and no changed file, with the database's SHA-256 beginning d03e7bfcc404da43. The folder stays in the build folder and is not kept in the repository; ``make views`` writes it again from a rebuilt database. ``make port-slack`` read the port groups of the integration notes on the same database; every input group's figure equals the worst of sign-off's slack table for its ports in signoff-8, at SS, TT and FF in both modes.

Tools
-----

signoff 1.6d, OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, Icarus Verilog 13.0, Verilator 5.046.

Times: route-8's stages took about 2 h 30 min of run time from an empty build folder to the first final database (detailed routing 112 minutes of it, on 12 threads, other stages on 8), the second ECO pass and the stages after it about 5 minutes, signoff-8a about 23 minutes and signoff-8 about 18 minutes on 8 cores, and the release run about 22 minutes on 8 cores.

Earlier candidates
------------------

.. list-table::
   :header-rows: 1

   * - Candidate
     - Commit
     - Sign-off
     - Release run
   * - route-6 (runs/route-6.rst)
     - flow of 2f34f89, figures recorded at 0e947bc
     - signoff-6: SIGNOFF PASS, 28 checks passed, pending list empty
     - ``signoff run signoff/bira.toml --release -j 8`` was started on the clone at 0e947bc and had not finished when the machine that held the build was replaced; no verdict was read, and the build folder is gone
   * - route-7 (runs/route-7.rst)
     - ee030eb
     - signoff-7a: SIGNOFF FAIL, 27 passed; clocks failed on the clock-pin slew at TT (81.4 ps against 60) on 14 pins of one leaf
     - not run; an ECO that split the leaf (commit 9bc341e) did not converge in routing and was taken back

The hand-off folder of route-6 (``make views RUN=route-6``, 30 files, its database's SHA-256 beginning 73d56dc030fc516f) was on the replaced machine and is gone.
