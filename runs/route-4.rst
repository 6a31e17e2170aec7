route-4: flat layer adjustment and slew margin, stopped in detailed routing
============================================================================

route-4 is ``make gds`` on a fresh clone of commit 0c00b43 in an empty build folder, 8 threads a stage and 12 for detailed routing. Against route-3 it changes three things: global routing sees the flat adjustment of 0.25 on M2 to M7 again, ``repair_design`` after the tree and at global routing works to 80% of the slew and capacitance limits (``-slew_margin 20 -cap_margin 20``), since signoff-3 read 171 pins over the 320 ps slew limit, and the ECO's buffer round runs only below -20 ps by default.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Notes
   * - global placement
     - 374 s
     -
     -
     - 18 routability rounds, cell area inflated by 14.5%
   * - placement
     - 251 s
     - +0.6
     - +14.7 / -12.9
     -
   * - tree
     - 126 s
     -
     -
     -
   * - repair after the tree
     - 127 s
     - +10.4
     - +18.2 / +9.8
     - 54 slew misses at the margin (78 buffers), 4,677 hold buffers
   * - global route
     - 403 s
     - +18.0
     - +19.1 / +7.6
     - 800,079 um of global routes; 187 slew misses at the margin (289 buffers), 280 hold buffers
   * - detailed route
     - stopped after 82 min, 34 GB
     -
     -
     - markers 33,769 after the first pass (20 min), 9,677 after the second (29 min), 8,430 after the third (24 min)

The first pass left 662,967 um of wire, as much as route-3's whole route (652,533 um), although the layer adjustment was gone: route-3's record put the longer wire down to the adjustment, and route-4 shows that it was not. The run was stopped, since it converged more slowly than route-2 (3,979 markers after its second pass) and the cause was found upstream.

Cause: global placement
-----------------------

The half-perimeter wire length of the signal nets, read from each stage's database, against the route-2 build:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-2 (um)
     - route-4 (um)
   * - global placement
     - 411,260
     - 558,285
   * - placement
     - 408,507
     - 494,723
   * - repair after the tree
     - 464,460
     - 547,469
   * - of which nets to scan inputs, after the tree
     - 88,671
     - 109,524

So the wire was already longer by 36% when global placement ended, and every scan and logic net shares in it. Both builds ran the same global placement command (timing- and routability-driven, density 0.60) on nearly the same netlist (56,726 and 56,734 cells; synth-2 only split nets and renamed flops). The placer's routability mode never reached its congestion target on either: on route-2's netlist it gave up after 9 rounds with the cell area inflated by 8.2% and its own HPWL at 390,232 um, on route-4's after 18 rounds with 14.5% and 538,433 um, and each time it kept the least congested snapshot, whatever its wire. Its congestion estimate fell (weighted 1.45 to 1.31) while the real load grew: 10 um bins of the capture region reach 79% cell density at global placement, 84% after placement and 93% after the tree's repair.

Trial of the fix
----------------

Global placement timing-driven only, at the same density, was run from route-4's scan database through global routing (3 threads a stage, in a separate build folder):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - without routability mode
   * - HPWL after global placement
     - 558,285 um
     - 412,776 um
   * - densest 10 um bin after global placement / placement
     - 79% / 84%
     - 73% / 74%
   * - Setup after placement
     - +0.6 ps
     - -2.5 ps
   * - Hold buffers after the tree
     - 4,677
     - 4,161
   * - Slew misses at the margin at global routing
     - 187
     - 5
   * - Global route length
     - 800,079 um
     - 667,665 um
   * - Global route demand on M2 / M3 / M4 / M5 / M6 / M7 (thousands of tracks)
     - 233 / 454 / 149 / 190 / 70 / 55
     - 201 / 401 / 82 / 170 / 25 / 70
   * - Setup / hold FF after global routing's repair
     - +18.0 / +7.6 ps
     - +10.5 / +9.0 ps

Global routing had no overflow in either. The flow now places timing-driven only (commit 093c682), and route-5 is that build from a fresh clone.

Weakness seen on the way
------------------------

The scan enable reaches the 11,694 scan flops through a buffer tree that placement repair grew from the port as a chain: the deepest flop sits behind 75 buffers (``load_slew`` cells, 55 of them BUFx12f). Shift timing passes in sign-off, but a tree built for the net would be shallower; this is not changed yet.
