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

signoff-5
---------

``make signoff SIGNOFF_ARGS=--record`` on route-5 (the clone at commit 24830b6, whose flow files are those of 093c682), with the pending list holding only the rtl row, ended after about 23 minutes with

::

   SIGNOFF PASS bira: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the rtl check noted ``nothing fails under the pending row bira:rtl in signoff 1.6d: remove the row if its fault is mended``, so the row was removed (commit c9d9862). The project's own checks passed on the same database: floorplan and scan targets, SLVT 7.9% of 63,850 cells, the cell list (473,741 instances of 172 cells, all listed), the four-state reset simulation, the scan shift (16 chains, 11,832 bits, no mismatch) and the scan enable trace (11,694 scan flops and 145 clock gates from ``scan_en``), the clock report and the summary of the cell-list reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (route-3)
     - signoff-5 (route-5)
   * - Setup at SS, ``func``
     - +13.3 ps
     - +13.3 ps
   * - Hold at SS / TT / FF
     - +11.2 / +7.9 / +0.8 ps
     - +2.9 / +3.3 / +1.0 ps
   * - Slew pins over 320 ps at SS
     - 171 (worst 401.7 ps)
     - 0 (worst 285.4 ps)
   * - Clock-pin slew at TT
     - 49.8 ps
     - 40.0 ps
   * - Port registers' arrival from the mean, SS
     - 45.3 ps
     - 25.8 ps
   * - Skew of clock pins (sign-off)
     - 104.0 ps
     - 71.6 ps
   * - Static IR drop VDD / VSS
     - 0.92% / 1.13%
     - 0.94% / 1.21%
   * - Power at TT on the workload
     - 55.9 mW
     - 56.4 mW
   * - Routed wire, vias
     - 652,533 um, 782,566
     - 549,568 um, 725,458
   * - Placed cells, utilization
     - 64,921, 61.9%
     - 63,850, 61.4%
   * - rtl check
     - fails (2,609 registers unpaired)
     - passes (11,721 of 11,721)
   * - Verdict
     - SIGNOFF FAIL (rtl, electrical)
     - SIGNOFF PASS

The clock report of the own checks, at SS on the final extraction: ``clk`` 11,461 registers, arrival 423.1 to 494.7 ps (mean 468.1), skew 71.6 ps; 146 clock-gate groups with means from 461.6 to 489.9 ps (spread 28.3 ps); ``pclk`` 246 registers, 109.4 to 113.6 ps.
