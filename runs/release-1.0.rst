release-1.0: not made
=====================

Release 1.0 needs ``signoff run signoff/bira.toml --release`` to pass on a build from a fresh clone, with nothing open. The fresh clone's build route-3 (flow of commit f7c7ba3, RTL of commit 2eb96c6) was judged by the normal run signoff-3, which failed two checks:

::

   signoff run signoff/bira.toml -j 8 --record --out build/signoff/bira
   SIGNOFF FAIL bira (not signed off): 26 passed; failed: rtl, electrical

With those two open, a release run must fail, so it was not started. Both stand in ``signoff/pending`` with their figures, and the README's table gives signoff-3's figures as the best so far. The electrical miss (slew on route-3's longer wire) has had one attempt at its cause, the rtl miss none beyond locating it (runs/synth-2.rst, runs/route-3.rst), so neither has reached the three well-founded attempts after which the release would go on from the best routed database.

Tools of the run: signoff 1.6d, OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, Icarus Verilog 13.0, Verilator 5.046. route-3 took 3 h 10 min from an empty build folder to GDS on 8 threads, and signoff-3 about 24 minutes on 8 cores.
