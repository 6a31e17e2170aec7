route-3: the whole flow again from a fresh clone
=================================================

route-3 is the build that ``make gds`` made on a fresh clone of commit ffb0bb9 in an empty build folder, with 8 threads for every stage. The clone was brought forward before each later stage began, so the tree stage ran the script of commit f1e298b and the ECO stage that of commit f7c7ba3, and every stage's record of its inputs holds the scripts that it ran. It carries every fix since route-2: the restitch after the tree (commit b3a5776), the synthesis that keeps register names (synth-2), the wider M8 and M9 straps (ir-1), the balanced clock tree (cts-10), 10 ps of setup margin after the tree and at global routing, the global-routing layer adjustment below, and the ECO stage with buffers.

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
     - 2 h 27 min, 33.4 GB
     - 
     - 
     - 13 passes to 0 markers, 652,533 um of wire
   * - fill (extracted)
     - 61 s
     - -52.4
     - not read / -5.2
     - fill of all three flavours
   * - ECO
     - 177 s
     - +13.3
     - +11.2 / -5.2
     - 51 cells to faster flavours, 2 to RVT, no buffers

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
     - 2 h 27 min, 33.4 GB
   * - Routed wire
     - 549,244 um
     - 652,533 um

The markers on M2 fell by 9%, but those on M4 went up by 2.5 times and the wire grew by 17%: the long nets that climbed took detours and crowded M4 instead. This adjustment is a miss. (Correction from route-4: the wire did not grow because of the adjustment. route-4 routed the same placement with the flat adjustment and had 662,967 um after its first pass; global placement had already left 36% more wire than route-2's, see the route-4 record.) What is left to try is lowering the placement density where the capture logic packs to over 80% by the fail pins (runs/bira_plan.png), which the flow's routability-driven placement does not reach by itself.

The longer wire also cost setup. Global routing's estimate read +7.6 ps, and the fill stage's extraction -52.4 ps on 12 endpoints (TNS -261 ps), where route-2 had gained 8 ps from global routing to its extraction.

ECO
---

The fill stage's extraction read setup -52.4 ps at SS and hold -5.2 ps at FF on 34 endpoints. The ECO stage's first round of threshold swaps then misread setup as -476 ps. The same swaps on route-2 showed it to be the timer's incremental update after ``swapMaster`` by odb:

::

   before 13.6 ps
   swapped 78 worst setup -476.1 ps
   after full update worst setup 13.6 ps

so the stage now updates timing in full after every round. It also mends setup now, by moving every cell on a failing path to the next faster flavour of its footprint where its hold slack stays above 15 ps, and aims at +12 ps, the gap to sign-off's timer on route-2 (+13.6 against +3.3 ps). On route-3 one round swapped 51 cells and brought setup to +13.3 ps. Two cells went to RVT for hold, which stayed at -5.2 ps.

Buffers for hold go in below -4 ps. The first ECO run of route-3 found -5.2 ps, inserted 32 buffers and started detailed routing on their 64 nets, and was stopped for the session's time, along with its setup of -52.4 ps that it did not mend. The final database comes from a second run with ``BIRA_ECO_BUFFER_PS=-20``, which leaves the buffer round out, so a fresh ``make gds`` from the same commit would run that round and give another final database. The buffer round's only full trial, on route-2 with the targets raised to 8 ps, inserted 20 buffers and stopped in detailed routing with ``[ERROR DRT-1231] Pin u_matrix.g_row\[22\].data_q\[28\]$_DFF_P_/D does not have access point`` after 21 minutes and 28 GB, with 887 markers at 90% of its first pass. The stage now keeps a free site beside each new buffer and reroutes a net once past such a pin. A trial of the stage as committed, with its default targets, on a copy of route-3's filled database mended setup as above, inserted 32 hold buffers, and reached the end of its first detailed-routing pass without DRT-1231, but with 1,239 markers after 35 minutes (450 at 30%, 1,040 at 80%). Where the markers lie was not read. Its second pass was still running when the session ended, so the buffer ECO has not been shown working on this design. The next step is to read the marker report and see whether the markers sit on the 64 nets or on wires that the router took up elsewhere.

signoff-3
---------

``signoff run signoff/bira.toml -j 8 --record`` on the final database of route-3 (the clone at commit f7c7ba3), with the pending list emptied, ended after about 24 minutes with

::

   SIGNOFF FAIL bira (not signed off): 26 passed; failed: rtl, electrical

and the project's own checks of ``make signoff``, run beside it on the same database, all passed (floorplan and scan targets, SLVT 7.9%, cell list, four-state reset, scan shift of 11,832 bits with no mismatch, clock reports at SS and FF, cell-list summary of 12 stages).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (route-2)
     - signoff-3 (route-3)
   * - Setup at SS
     - +3.3 ps
     - +13.3 ps
   * - Hold at FF
     - +1.6 ps
     - +0.8 ps
   * - Static IR drop VDD / VSS
     - 3.01% / 2.99%
     - 0.92% / 1.13%
   * - Clock-pin slew at TT
     - 44.0 ps
     - 49.8 ps
   * - Skew of clk registers
     - 95 ps
     - 104 ps
   * - Port skew at SS
     - 36 ps
     - 45 ps (limit 50)
   * - Power on the workload
     - 54.9 mW (clock 4.5)
     - 55.9 mW (clock 5.4)
   * - Routed wire
     - 549,244 um
     - 652,533 um
   * - equiv, gatesim
     - fail
     - pass
   * - rtl
     - fail, 2,616 unpaired
     - fail, 2,609 unpaired
   * - electrical
     - pass
     - fail, 171 pins over the slew limit at SS

The flow's margins held: setup at SS read +13.3 ps in the ECO stage and +13.3 ps at sign-off, and hold at FF -5.2 ps in the stage and +0.8 ps at sign-off.

Two checks failed. The slew misses sit on long nets of the capture logic (``_96336_/A`` at 401.7 ps against 320 ps), the wire that the global-route adjustment lengthened, and the repair at global routing aimed at the limit with no margin for the routed wire. The next build should drop the adjustment, lower the density by the fail pins, and give repair_design a slew margin at global routing.

The rtl check failed on the final netlist much as on route-2, although equiv proves that netlist equal to the synthesized one and rtl passes on the synthesized netlist's floorplan database (runs/synth-2.rst). So the failure is not the restitch fault. Its points name the same registers as before (``u_capture.ahead_stale``, ``u_capture.s2_fill``, ``u_search.stage_q``), and 704 registers of the RTL and 674 of the final netlist have no partner. What in the final netlist stops the pairing (scan flops, clock tree and hold buffers, or net names that repair changed) was not found in this session.
