route-5: timing-driven global placement, from a fresh clone
============================================================

route-5 is ``make gds`` on a fresh clone of commit 093c682 in an empty build folder, 8 threads a stage and 12 for detailed routing. Against route-4 it places timing-driven only (the route-4 record gives the cause), and keeps route-4's flat layer adjustment, the slew and capacitance margin of 20% at the repairs after the tree and at global routing, and the ECO's buffer round only below -20 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Notes
   * - synthesis
     - 119 s
     -
     -
     - 56,734 cells
   * - global placement
     - 395 s
     -
     -
     - HPWL 412,776 um, densest 10 um bin 73%
   * - placement
     - 246 s
     - -2.5
     - +17.2 / -15.1
     - 59.2% utilization
   * - tree
     - 228 s
     -
     -
     -
   * - repair after the tree
     - 166 s
     - +12.2
     - +10.7 / +10.0
     - 19 slew misses at the margin (35 buffers), 4,161 hold buffers
   * - global route
     - 222 s
     - +10.5
     - +11.1 / +9.0
     - no overflow, 667,665 um of global routes, 5 slew misses (9 buffers), 279 hold buffers
   * - detailed route
     - 1 h 24 min, 32.9 GB, 12 threads
     -
     -
     - 26 passes to 0 markers, 549,568 um of wire
   * - fill (extracted)
     - 47 s
     - -7.6
     - -0.4 / not read
     -
   * - ECO
     - 123 s
     - +13.3
     - -0.4 / +1.0
     - 6 cells to faster flavours, no buffers (the round runs below -20 ps)

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * -
     - route-2
     - route-3
     - route-4 (stopped)
     - route-5
   * - Markers after the first pass
     - 23,401 (24 min, 8 threads)
     - 26,021 (28 min, 8 threads)
     - 33,769 (20 min, 12 threads)
     - 23,482 (16 min, 12 threads)
   * - Markers after the second pass
     - 3,979
     - 6,458
     - 9,677
     - 4,344
   * - Detailed routing in all
     - 2 h 6 min, 28.8 GB
     - 2 h 27 min, 33.4 GB
     - stopped at 82 min
     - 1 h 24 min, 32.9 GB
   * - Routed wire
     - 549,244 um
     - 652,533 um
     -
     - 549,568 um

The first pass's markers of route-5 lie mostly on M2 (14,145 of 23,482, half of them end-of-line keep-outs) and M3 (5,937), where the cells' pins are reached. Four passes brought them to 323, but the last four markers took 20 more passes, so about half of the route's time went on them. The first pass did not fall far below route-2's, and the aim of far fewer markers is not met. The wire on M2 / M3 / M4 / M5 / M6 / M7 is 97 / 236 / 65 / 97 / 15 / 40 thousand um.
