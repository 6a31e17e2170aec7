release-1.2
===========

Release 1.2 (design revision 1) is the final database of eco-2: release 1.1's final database, rebuilt from commit 640f67a by ``make base`` (base-1), with the fuse-word parity and the revision field put in as a functional ECO (runs/eco-1.rst, runs/eco-2.rst). Its function is *Rangiroa-BIRA interface* with the change history's revision 1; its RTL and bench are ``rtl/`` and ``tb/`` of the RTL freeze (commit 2eb96c6) with ``eco/rtl.patch`` and ``eco/tb.patch`` applied by ``make eco-src``.

Command lines, in the checkout's folder with the build folder of base-1 (release 1.1's stages and its sign-off already built there by ``make base``):

::

   make eco-route ECO_ROUTE_CORES=12          # eco-2 attempt D at 5543178: routed, fill stage stalled
   make eco-gds                               # eco-2 attempt E at 5524cce: patch, route, fill, timing, GDS
   make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12   # at 5caa5d0: signoff-eco2a, frozen failed on its configuration
   make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12   # at 969139a: signoff-eco2 and the project's own checks
   make views RUN=eco-2                       # hand-off folder
   make port-slack NUM_CORES=2
   make pins RUN=eco-2                        # runs/pins.txt
   make picture PICTURE_TITLE="bira release 1.2 (eco-2), final database"
   signoff run signoff/bira.toml --release -j 12 --out build/signoff/release   # at a5a2959, runs/signoff.csv recorded

Verdict of signoff-eco2, with ``signoff/pending`` empty:

::

   SIGNOFF PASS bira: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Verdict of the release run, ``signoff run signoff/bira.toml --release`` on commit a5a2959 with ``signoff/pending`` empty (longest check 20 min, on 12 threads):

::

   PASS  frozen       7 of 7 items passed, 287 s
           note: placement: frozen.except allows 19 changes
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bira: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check compared the 18 figures of ``runs/signoff.csv`` as signoff-eco2 wrote them, and all passed. Main figures of the release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - release run
     - runs/signoff.csv (signoff-eco2)
     - release 1.1 (signoff-8)
   * - Setup at SS
     - +14.5 ps
     - +14.5 ps
     - +28.5 ps
   * - Hold (worst, FF)
     - +1.8 ps
     - +1.8 ps
     - +1.4 ps
   * - Static IR drop (worst rail, VSS)
     - 1.24%
     - 1.24%
     - 1.24%
   * - Power on the workload at TT
     - 55.4 mW
     - 55.4 mW
     - 55.4 mW
   * - Routed wire
     - 531,869 um
     - 531,869 um
     - 531,472 um
   * - Cell area
     - 9,518 um²
     - 9,518 um²
     - 9,509 um²
   * - ``frozen``: cells added, removed, moved; nets rerouted
     - 92, 19, 0; 520
     - (not recorded)
     - not applicable

Against the targets of release 1.2, the README's aims table gives each figure with its run. Met: the verdict with ``frozen`` applied and every own check passing; the function (bench, coverage, mutants and gate simulation on the patched design); no start cell moved; 19 start cells removed, each named with its reason; the clock tree unchanged; 520 nets rerouted (0.83%), each traced; the ECO's detailed routing at 0 markers in 18.5 min on 12 threads; setup and hold not negative at SS, TT and FF, with every endpoint that moved by more than 3 ps traced to a changed or coupled net in its cone; the parity path's slack reported; IR drop, power and utilization within their limits; the cell list at every stage; scan unchanged with its shift simulation passing. Setup at SS fell from +28.5 to +14.5 ps, on a path through a register whose output the parity logic now also loads (runs/eco-2.rst, Timing against release 1.1).

Hand-off
--------

``make views RUN=eco-2`` at commit 969139a passed its views check (every Liberty arc within 4.4 ps of flat timing at SS, 3.6 ps at TT and 4.1 ps at FF, largest at ``fuse_valid``) and wrote 35 files (464 MB) to ``build/handoff/`` with ``manifest.json`` and ``sha256sums.txt``, naming commit 969139a, run eco-2 and no changed file, with the database's SHA-256 beginning 5d33ac38469aa8c9 (the timing round kept no change, so it equals the fill stage's database). The folder stays in the build folder and is not kept in the repository. ``make port-slack`` read the port groups of the integration notes on the same database; they moved by at most 1.1 ps against release 1.1's.

Tools
-----

signoff 1.6d, OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, Icarus Verilog 13.0, Verilator 5.046.

Times on 15 cores: the reference synthesis 3.5 min; the ECO's stages of attempt E: patch 44 s, route 22.5 min (12 threads, 30.8 GB), fill 71 s, timing 176 s, GDS 1.5 min; signoff-eco2 about 25 minutes with the project's own checks (``-j 12``). Release 1.1's build and sign-off in base-1 took 2 h 47 min and 50 min.
