route-3: the whole flow again from a fresh clone
=================================================

route-3 is the build that ``make gds`` made on a fresh clone of commit ffb0bb9 (the tree stage at f1e298b, the ECO stage at @@), in an empty build folder, with 8 threads for every stage. It carries every fix since route-2: the restitch after the tree (commit b3a5776), the synthesis that keeps register names (synth-2), the wider M8 and M9 straps (ir-1), the balanced clock tree (cts-10), 10 ps of setup margin after the tree and at global routing, the global-routing layer adjustment below, and the ECO stage with buffers.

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
     - 135 s
     - 
     - 
     - 56,734 cells, SLVT 13.1%
   * - global placement
     - 494 s
     - 
     - 
     - overflow 0.195, weighted congestion 1.312
   * - placement
     - 394 s
     - +0.6
     - +14.7 / -12.9
     - 59.7% utilization
   * - tree
     - 211 s
     - 
     - 
     - 538 balance buffers, unit means 502.1 to 522.3 ps (late arrival)
   * - repair after the tree
     - 179 s
     - +10.4
     - +18.1 / +9.8
     - 4,673 hold buffers
   * - global route
     - 
     - +7.6
     - +20.2 / +8.1
     - no overflow, 779,693 um of global routes
   * - detailed route
     - @@
     - 
     - 
     - @@
   * - ECO
     - @@
     - @@
     - @@
     - @@

The clock report after the tree's repair (SS, placement estimates):

::

   clk   11461 registers  min 419.1  mean 479.6  max 511.9  skew 92.8
   Clock-gate groups of clk: 146, means 470.8 to 491.2 ps, spread 20.5 ps
   SRAM clock pins against their cone registers: -7.8 to +39.3 ps
   Hold buffers: 4673 in 2896 chains
     register D pin 1753, scan input SI 1151, SRAM pin 1666, several types 103

The group spread is at the 20 ps aim, but the skew of ``clk`` registers is 92.8 ps. The balance works on whole clock-gate groups, and the spread inside the capture pipeline's deep gated subtree (2,243 registers, 419 to 511 ps) stays. A second pass at the leaf level was tried (runs/cts-5.rst) and not kept.

Global and detailed routing
---------------------------

Detailed routing of route-2 spent most of its time on M2 and M3, where its first pass left 20,218 of its 23,401 markers, and global routing had put 64% of the wire on those two layers. Global routing now sees half of M2 and 60% of M3 (adjustments 0.5 and 0.4, and 0.15 on M4 to M7) so that long nets climb. It moved wire up as meant, but the first pass of detailed routing did not improve:

.. list-table::
   :header-rows: 1

   * - 
     - route-2
     - route-3
   * - Global routes on M2 / M3 / M4 / M5 / M6 / M7 (um, thousands)
     - 205 / 407 / 86 / 172 / 25 / 54
     - 169 / 350 / 178 / 234 / 97 / 97
   * - Global route length
     - 667,935 um
     - 779,693 um
   * - Markers after the first pass
     - 23,401 (24 min)
     - 26,021 (28 min)
   * - of which on M2 / M3 / M4
     - 14,416 / 5,802 / 1,785
     - 13,132 / 5,518 / 4,527
   * - Markers after the second pass
     - 3,979 (31 min)
     - 6,458 (33 min)
   * - Detailed routing in all
     - 2 h 6 min, 28.8 GB
     - @@
   * - Routed wire
     - 549,244 um
     - @@

The markers on M2 fell by 9%, but those on M4 went up by 2.5 times and the wire grew by 17%: the long nets that climbed took detours and crowded M4 instead. This adjustment is a miss. What is left to try is lowering the placement density where the capture logic packs to over 80% by the fail pins (runs/bira_plan.png), which the flow's routability-driven placement does not reach by itself.

ECO
---

@@
