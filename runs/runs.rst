Runs
====

One row for each run that decided something. Times are at the slow corner (SS, 0.63 V, 100 C) with 30 ps setup uncertainty and 5% derates, from the flow's own timer: with ideal clocks on placed databases, where hold is before the clock tree and its repair, and with propagated clocks and global-route estimates after global routing. Overflow is global placement's own estimate up to placement, and global routing's after it. Cell counts are of the synthesized netlist, and "logic" leaves out buffers and ties.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 10 10 14 10 8 10

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS SS / FF (ps)
     - GPL overflow
     - DRC
     - Cell area (um²)
   * - synth-1
     - f933ec9
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 17,600 (57,545 cells, 53,051 logic)
   * - place-1
     - f933ec9
     - detailed placement
     - -26.2
     - -4,050
     - -9.6 / -10.1
     - 0.19
     - not routed
     - 18,883
   * - place-2
     - 2eb96c6
     - detailed placement
     - +30.6
     - 0
     - -9.7 / -14.4
     - 0.19
     - not routed
     - 19,020 (56,734 cells, 52,495 logic)
   * - cts-1
     - 2eb96c6
     - global route (from place-2)
     - +5.7
     - 0
     - +20.0 / +10.0
     - 0 (GRT)
     - not routed
     - 20,233 (75,163 instances)
   * - route-1
     - 2eb96c6
     - detailed route of cts-1, stopped in its first pass (10,164 violations at 70%) to free memory for route-2
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-3
     - 2eb96c6
     - detailed placement, with port buffers
     - +21.9
     - 0
     - +14.8 / -15.0
     - 0.19
     - not routed
     - 19,050 (61,708 instances)
   * - cts-3
     - 2eb96c6
     - global route (from place-3)
     - +5.6
     - 0
     - +20.3 / +9.4
     - 0 (GRT)
     - not routed
     - 19,772 (68,937 instances)
   * - route-2
     - 2eb96c6
     - GDS (detailed route of cts-3, 2 h 6 min on 8 threads)
     - +13.6 (flow's extraction)
     - 0
     - +5.5 / -2.3 (flow's extraction)
     - 0 (GRT)
     - 0 router markers
     - 19,772 (64,296 cells placed)
   * - cts-4
     - 2eb96c6
     - global route, with the fixed restitch (commit b3a5776); not routed
     - +5.6
     - 0
     - +20.1 / +9.0
     - 0 (GRT)
     - not routed
     - 19,773 (68,941 instances)
   * - cts-6
     - 2eb96c6
     - repair after the tree (from place-3), gates balanced by delay to the 90th percentile
     - 
     - 
     - 
     - 
     - not routed
     - 4,832 hold buffers
   * - cts-10
     - 2eb96c6
     - repair after the tree (from place-3), gates balanced on a legal placement to the 98th percentile, late units on faster cells
     - +12.2
     - 0
     - +16.6 / +10.0
     - 
     - not routed
     - 4,216 hold buffers
   * - synth-2
     - 2eb96c6
     - synthesis with nets split and flops named before mapping (commit 394a6bf)
     - 
     - 
     - 
     - 
     - 
     - 17,602 (56,734 cells)
   * - route-3
     - 2eb96c6
     - GDS, the whole flow on a fresh clone (commits ffb0bb9 to f7c7ba3); detailed route 2 h 27 min on 8 threads
     - +13.3 after the ECO (-52.4 at fill), flow's extraction
     - 0
     - +11.2 / -5.2 (flow's extraction)
     - 0 (GRT)
     - 0 router markers
     - 19,923 (64,921 cells placed)
   * - route-4
     - 2eb96c6
     - detailed routing, stopped after 82 min at 8,430 markers (third pass); fresh clone of commit 0c00b43, 12 threads for routing (runs/route-4.rst)
     - +18.0 at global route
     - 0
     - +19.1 / +7.6
     - 0 (GRT), 800,079 um of global routes
     - 33,769 markers after the first pass
     - 19,986 at global route
   * - route-5
     - 2eb96c6
     - GDS, the whole flow on a fresh clone of commit 093c682; detailed route 1 h 24 min on 12 threads (runs/route-5.rst)
     - +13.3 after the ECO (-7.6 at fill), flow's extraction
     - 0
     - -0.4 / +1.0 (flow's extraction)
     - 0 (GRT), 667,665 um of global routes
     - 0 router markers
     - 19,745 at global route (63,850 cells placed)
   * - cts-18
     - 2eb96c6
     - global route; tree built from the clock gates (gates at their centroid, pin root, builder's delay buffers removed, measured balance, four gates fed from the root), scan enable tree; not routed (runs/cts-11.rst)
     - +3.5
     - 0
     - +20.5 / +8.5
     - 0 (GRT), 649,963 um of global routes
     - not routed
     - 19,525 at global route; 4,071 hold buffers after the tree's repair
   * - route-6
     - 2eb96c6
     - GDS, the whole flow on a fresh clone (commits 0cdb02a to 2f34f89); detailed route 1 h 24 min on 12 threads (runs/route-6.rst)
     - +18.8 after the ECO (+8.6 at global route), flow's extraction
     - 0
     - +5.0 / +3.2 (flow's extraction)
     - 0 (GRT), 647,191 um of global routes
     - 0 router markers
     - 19,533 at global route (62,204 cells placed)
   * - sram-1
     - 2eb96c6
     - global route; route-6's placed tree, SRAM clocks joined one level up where their input paths' setup allows, with pads back to the window; a first trial that read each window after moving the SRAM before it stopped after repair (runs/route-7.rst)
     - +9.5
     - 0
     - +10.4 / +9.7
     - 0 (GRT)
     - not routed
     - 19,496 at global route; 3,646 hold buffers after the tree's repair (route-6: 4,113)
   * - route-7
     - 2eb96c6
     - GDS, the whole flow on a fresh clone at commit ee030eb; detailed route 2 h 0 min on 12 threads; the ECO's leaf split of commit 9bc341e did not converge in routing and was taken back (runs/route-7.rst)
     - +17.9 after the first ECO pass (+9.5 at global route), flow's extraction
     - 0
     - - / +3.1 (flow's extraction)
     - 0 (GRT)
     - 0 router markers
     - 19,496 at global route (61,688 cells placed)
   * - leaf-1
     - 2eb96c6
     - global route; route-7's placed database, every clock leaf cut to 60 um of span and the register on a trunk net moved to a leaf; a first trial with the cuts alone left that register first of all (runs/route-8.rst)
     - +18.7
     - 0
     - +11.6 / +9.7
     - 0 (GRT)
     - not routed
     - 19,476 at global route; 3,418 hold buffers after the tree's repair (route-7: 3,646)
   * - route-8
     - 2eb96c6
     - GDS, the whole flow on a fresh clone at commit c3e5f02, its ECO stage run again at commit 3e86f3e; detailed route 1 h 52 min on 12 threads (runs/route-8.rst)
     - +37.1 after the ECO (+18.7 at global route), flow's extraction
     - 0
     - - / -4.6 (flow's extraction; sign-off +1.4)
     - 0 (GRT)
     - 0 router markers
     - 19,476 at global route (61,365 cells placed)
   * - timer-1
     - 2eb96c6
     - timing only, on route-8's fill and final databases: the ECO stage's timer against sign-off's, traced to the order of constraints and extraction (runs/timer-1.rst)
     - +28.4 (SS, with the extraction read first; +37.1 before)
     - 0
     - +5.4 / +1.4 (with the extraction read first; - / -4.6 before)
     - 
     - 
     - 
   * - base-1
     - 2eb96c6
     - GDS and sign-off, commit 640f67a exported and built by its own Makefile as the start of release 1.2; the same final database as route-8, byte for byte; detailed route 2 h 7 min on 12 threads (runs/base-1.rst)
     - +28.5 (sign-off)
     - 0
     - +5.4 / +1.4 (sign-off)
     - 0 (GRT)
     - 0 router markers
     - 19,476 at global route (61,365 cells placed)
   * - eco-1
     - 2eb96c6 with eco/rtl.patch
     - patch of base-1's final database, 92 cells added and 19 removed, 187 nets to route; detailed routing not closed: 1,152 markers after its first pass (24 min on 8 threads), stopped in the second (runs/eco-1.rst)
     - 
     - 
     - 
     - 
     - 1,152 router markers after the first pass
     - 
   * - route-c1
     - 2eb96c6
     - control: base-1's final database, fill removed and nothing else changed, routed again for two passes (12 threads, 24 and 20 min); every marker involves a clock net (runs/eco-1.rst)
     - 
     - 
     - 
     - 
     - 862 router markers after each pass (M1 336, M2 521, M3 5, all spacing)
     - 
   * - eco-2
     - 2eb96c6 with eco/rtl.patch
     - GDS: eco-1's patch of base-1's final database routed with the clock tree's non-default rule lifted for the session (attempt D: 0 markers, fill stage stalled after all fill was removed; attempt E at commit 5524cce: fill kept but around the new cells, detailed route 18.5 min on 12 threads), fill, timing round with no change kept (runs/eco-2.rst)
     - +14.5 (sign-off)
     - 0
     - +5.6 / +1.8 (sign-off)
     - 
     - 0 router markers (passes 286, 28, 16, 0)
     - 9,518 (61,438 cells placed)
   * - eco-3
     - 2eb96c6 with eco/rtl.patch
     - trial of the timing round's buffer round on a copy of eco-2's fill database (buffer target raised from 0 to +3 ps by sed): 5 hold buffers, 10 nets routed, detailed route 12.7 min on 12 threads; not signed off, not the release (runs/eco-3.rst)
     - +14.5 (round's timer)
     - 0
     - +5.6 / +3.0 (round's timer)
     - 
     - 0 router markers (passes 29, 1, 1, 0)
     - 
   * - route-9
     - 50c7398 (release 1.3: release 1.2's RTL with the reset crossings mended)
     - GDS, a new layout on a fresh clone with release 1.1's flow; SRAM check derate in the constraints; ECO stage with hold buffers (67) and three nets split, its route of 142 nets to 0 markers in six passes; detailed route 102 min on 12 threads (runs/route-9.rst)
     - +12.9 (sign-off; +13.5 at global route)
     - 0
     - +2.2 / +1.9 (sign-off; -16.7 at FF before the ECO stage)
     - 0 (GRT)
     - 0 router markers
     - 19,593 (62,809 cells placed)

Function runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Run
     - RTL commit
     - Result
   * - bench-1
     - 2eb96c6
     - ``signoff run --only lock,design,bench``: 3 passed. Workload: ``fail_beats_per_cycle`` 1.0, ``candidates_per_cycle`` 7.94, ``lanes`` 8. Coverage passed (3 of 3 items)
   * - mutants-1
     - f933ec9
     - 22 of 30 caught (73%, bar 85%), 15 of 20 in control. Failed
   * - mutants-2
     - 2eb96c6
     - 27 of 30 caught, 15 of 20 in control, with the tests of the record mutants-1. Passed
   * - mutants-3
     - 2eb96c6
     - 27 of 30 caught, 16 of 20 in control, with the counter and register-timing checks of the record mutants-1. Passed
   * - mutants-4
     - 2eb96c6
     - 29 of 30 caught, 19 of 20 in control, with the search counters held to a cycle model and the core registers' update time (runs/mutants-2.rst). Passed

Sign-off runs
-------------

Whole ``signoff run signoff/bira.toml`` runs. Slack is sign-off's own, from its extraction, in every mode at SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 10 10 26

   * - Run
     - Database
     - Setup SS (ps)
     - Hold FF (ps)
     - IR drop
     - DRC
     - Verdict
   * - signoff-1
     - route-2, finished with the flow of commit f67bf6f
     - +3.3
     - +1.6
     - 3.01%
     - 16,616 markers beyond the stock rules
     - FAIL: routing, drc and lvs (patches dropped by extraction), equiv, gatesim, rtl, ir
   * - signoff-2
     - route-2, refinished with the flow of commit 4d00c2f
     - +3.3
     - +1.6
     - 3.01%
     - 0
     - OPEN: 24 passed, gatesim, equiv, rtl and ir on their pending rows
   * - signoff-3
     - route-3, the fresh clone's build (commit f7c7ba3)
     - +13.3
     - +0.8
     - 0.92% VDD, 1.13% VSS
     - 0
     - FAIL: 26 passed; electrical (171 pins over the slew limit) and rtl (2,609 registers unpaired) failed with the pending list emptied; both are now on it
   * - signoff-5
     - route-5, the fresh clone's build (flow of commit 093c682)
     - +13.3
     - +1.0
     - 0.94% VDD, 1.21% VSS
     - 0
     - PASS: 28 passed; the pending rtl row had nothing under it and was removed
   * - signoff-6
     - route-6, the fresh clone's build (flow of commit 2f34f89)
     - +15.4
     - +3.2
     - 1.12% VDD, 1.34% VSS
     - 0
     - PASS: 28 passed, pending list empty
   * - signoff-7a
     - route-7 after the first ECO pass (flow of commit ee030eb)
     - +17.9
     - +3.1
     - 1.11% VDD, 1.24% VSS
     - 0
     - FAIL: 27 passed; clocks: clock-pin slew 81.4 ps at TT (at most 60) on 14 pins of one leaf
   * - signoff-8a
     - route-8 after the first ECO pass (flow of commit c3e5f02)
     - +27.5
     - -0.2
     - 1.11% VDD, 1.24% VSS
     - 0
     - FAIL: 27 passed; slack: hold at FF -0.245 ps on one endpoint (``fail_pair[10]`` to ``u_capture.b_pair[10]``)
   * - signoff-8
     - route-8 after the second ECO pass (flow of commit 3e86f3e)
     - +28.5
     - +1.4
     - 1.11% VDD, 1.24% VSS
     - 0
     - PASS: 28 passed, pending list empty; recorded in runs/signoff.csv
   * - signoff-base1
     - base-1, release 1.1 rebuilt from commit 640f67a, its own configuration
     - +28.5
     - +1.4
     - 1.11% VDD, 1.24% VSS
     - 0
     - PASS: 28 passed; lock not applicable in the exported folder; record 20 of 20; 100 of signoff-8's 101 figures equal, the other a run time
   * - signoff-eco2a
     - eco-2, release 1.2's ECO, configuration of commit 5caa5d0
     - +14.5
     - +1.8
     - 1.11% VDD, 1.24% VSS
     - 0
     - FAIL: 28 passed; frozen failed on its configuration: the 19 removed cells were not excepted, and ``eco_*`` matched no change
   * - signoff-eco2
     - eco-2, configuration of commit 969139a
     - +14.5
     - +1.8
     - 1.11% VDD, 1.24% VSS
     - 0
     - PASS: 29 passed, frozen applied (92 cells added, 19 removed, 0 moved, 520 nets rerouted); recorded in runs/signoff.csv
   * - release-1.2
     - eco-2, ``signoff run --release`` on commit a5a2959
     - +14.5
     - +1.8
     - 1.11% VDD, 1.24% VSS
     - 0
     - PASS: 30 passed, frozen applied, record 20 of 20 (runs/release-1.2.rst)
   * - signoff-9pre
     - route-9 before the ECO stage's buffer round, ``--only`` eight checks on a copy of its files
     - 
     - 
     - 
     - 
     - FAIL: 6 passed; crossings: ``u_regs.status_ask`` unlisted; electrical: slew 345 ps at FF (limit 320) on one 117-load net (runs/route-9.rst)
   * - signoff-9
     - route-9 (flow of commit 50c7398)
     - +12.9
     - +1.9
     - 1.12% VDD, 1.31% VSS
     - 0
     - PASS: 27 passed; lock not applicable in the clone; recorded in runs/signoff.csv
   * - release-1.3
     - route-9, ``signoff run --release`` on commit bbc40fb
     - +12.9
     - +1.9
     - 1.12% VDD, 1.31% VSS
     - 0
     - PASS: 29 passed, lock compared, record 20 of 20 (runs/release-1.3.rst)

RTL freeze
----------

The RTL was frozen at commit 2eb96c6, the RTL of every run from place-2 to base-1 (the ECO runs patched a copy of it). The outline that 56% utilization and sides of 1.5:1 give is a die of 150.336 x 224.640 um (33,771 um²), with a core of 146.016 x 220.320 um. A later RTL change needs a reason from a report, a review or a failing test. Release 1.2's change (fuse-word parity and the revision field) was made as an ECO, with ``eco/rtl.patch`` applied to a copy. Release 1.3's mends of the reset crossings, whose reason is the failing bench runs of runs/crossings-1.rst, needed a new layout: ``rtl/`` now holds release 1.2's RTL with them (route-9).
