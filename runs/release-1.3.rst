release-1.3
===========

Release 1.3 (design revision 1) is the final database of route-9: a new layout of release 1.2's RTL with the reset crossings mended (runs/crossings-1.rst, runs/route-9.rst). Its function is *Rangiroa-BIRA interface* with the change history's row for release 1.3. Its RTL and bench are ``rtl/`` and ``tb/`` as they stand from commit 805160a on, and its flow is that of commit 50c7398.

Command lines, in a fresh clone with an empty build folder (the clone's build folder), then in the checkout beside the lock folder:

::

   make gds                                              # at 805160a, then 50c7398 (runs/route-9.rst)
   make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12   # at 50c7398: signoff-9, runs/signoff.csv
   make views RUN=route-9                                # hand-off folder
   signoff run signoff/bira.toml --release -j 12 -D flow=CLONE/build/flow --out build/signoff/release   # at bbc40fb

The release run judged the clone's build folder (``-D flow=``) from the checkout, since the lock folder lies beside the checkout and not beside the clone. Commit bbc40fb differs from 50c7398 only in records, documents, ``flow/port_slack.tcl`` and ``signoff.csv``, none of them an input of the layout.

Verdict of signoff-9, with ``signoff/pending`` empty:

::

   SIGNOFF PASS bira: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Verdict of the release run, with ``signoff/pending`` empty (21 min on 12 threads, 13.4 GB):

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  slack        36 of 36 items passed, 412 s
   PASS  drc          3 of 3 items passed, 1067 s
   PASS  mutants      2 of 2 items passed, 1220 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bira: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the figures of ``runs/signoff.csv`` as signoff-9 wrote them, and all passed. Main figures of the release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - release run
     - runs/signoff.csv (signoff-9)
     - release 1.2 (signoff-eco2)
   * - Setup at SS
     - +12.9 ps
     - +12.9 ps
     - +14.5 ps
   * - Hold (worst, FF)
     - +1.9 ps
     - +1.9 ps
     - +1.8 ps
   * - Static IR drop (worst rail, VSS)
     - 1.31%
     - 
     - 1.24%
   * - Power on the workload at TT
     - 55.5 mW
     - 55.5 mW
     - 55.4 mW
   * - Routed wire
     - 533,300 um
     - 533,300 um
     - 531,869 um

Not applicable, each with the tool's reason: ``frozen`` (a new layout freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no rebuilt view is listed), ``levels`` (no hardened block), ``faults`` (no planted fault is listed). The hand-off folder (``make views RUN=route-9``: views check passed, 30 files with a manifest naming run route-9 and commit 50c7398) lies in the build folder and is not kept in the repository.
