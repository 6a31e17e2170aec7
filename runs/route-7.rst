route-7: SRAM clocks joined at their windows, release 1.1's build
=================================================================

route-7 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of main at commit ee030eb in an empty build folder, 8 threads a stage and 12 for detailed routing. Against route-6 it changes one thing: at the start of the repair stage, each SRAM's clock pin joins the tree as early as the setup of its input paths allows (plan, Clock tree; design review C3). Its stages up to the tree are those of route-6. A rebuild of route-6's flow on another fresh clone (commit a538781, build folder of its own) gave route-6's recorded figures after the repair stage and after global routing (4,113 and 401 hold buffers, setup +17.3 and +8.6 ps at SS, 60.7%) and was stopped in detailed routing, once route-7 was chosen. route-7's tree stage log equals that rebuild's line for line (245 balance buffers, register arrival 323.1 / 355.2 / 384.9 ps at placement estimates).

Cause
-----

route-6 left 1,998 hold buffers on the SRAM inputs, 44% of all, and release 1.1's aim of 2,200 hold buffers was missed by three attempts (runs/cts-11.rst). The macros' inputs need 50 ps of hold, and the repair stage buffers every input whose hold at FF is below +10 ps, about one BUFx2 for each 20 ps. Hold at an SRAM input is the data path's delay against the SRAM's clock arrival, so an SRAM clocked earlier than its launching registers needs fewer buffers on every input at once. route-6 hung each SRAM's clock buffer on the net of its nearest free leaf, where its arrival followed by chance (design review C3).

The window of each SRAM was read on route-6's placed tree (the database that route-7's tree stage wrote again), with the constraints of the built tree, before any repair:

::

   cts: SRAM u_adj_a.u_macro clock 364.1 ps, input setup 340.9 ps at SS, hold 9.5 ps at FF, window 0.5 ps
   cts: SRAM u_adj_b.u_macro clock 362.8 ps, input setup 382.6 ps at SS, hold -14.9 ps at FF, window 24.9 ps
   cts: SRAM u_col_a.u_macro clock 365.2 ps, input setup -9.4 ps at SS, hold -35.1 ps at FF, window -29.4 ps
   cts: SRAM u_col_b.u_macro clock 367.2 ps, input setup 78.5 ps at SS, hold -63.1 ps at FF, window 58.5 ps
   cts: SRAM u_row_a0.u_macro clock 339.5 ps, input setup -54.8 ps at SS, hold -37.5 ps at FF, window -74.8 ps
   cts: SRAM u_row_a1.u_macro clock 338.8 ps, input setup -52.9 ps at SS, hold -36.0 ps at FF, window -72.9 ps
   cts: SRAM u_row_b0.u_macro clock 375.1 ps, input setup 42.6 ps at SS, hold -70.1 ps at FF, window 22.6 ps
   cts: SRAM u_row_b1.u_macro clock 373.9 ps, input setup 44.3 ps at SS, hold -72.3 ps at FF, window 24.3 ps

The read paths bound nothing: the macros' clock-to-output is 218 ps, and a probe of the same database gave every SRAM's read paths at least 333 ps of setup slack at SS and 178 ps of hold at FF. The input paths of side A's row stores and of ``u_col_a`` miss setup before repair, so those four cannot move earlier, and ``u_adj_a`` needs no hold.

Fix
---

The repair stage (``flow/cts_repair.tcl``) takes the window as the input paths' setup slack at SS less 20 ps, capped at the hold that the inputs need at FF to reach +10 ps. An SRAM with at least 10 ps of window takes its clock buffer's input one level up the tree, and BUFx2 pads go in front of the buffer until the measured gain fits:

::

   cts: SRAM u_adj_b.u_macro joins one level up with 2 pads, 22.5 ps earlier (window 24.9 ps)
   cts: SRAM u_col_b.u_macro joins one level up with 1 pads, 44.7 ps earlier (window 58.5 ps)
   cts: SRAM u_row_b0.u_macro joins one level up with 2 pads, 7.8 ps earlier (window 22.6 ps)
   cts: SRAM u_row_b1.u_macro joins one level up with 1 pads, 16.4 ps earlier (window 24.3 ps)
   cts: SRAM u_adj_b.u_macro clock 363.3 ps after legalization
   cts: SRAM u_col_b.u_macro clock 347.2 ps after legalization
   cts: SRAM u_row_b0.u_macro clock 371.2 ps after legalization
   cts: SRAM u_row_b1.u_macro clock 351.5 ps after legalization

Legalization took back part of the gain: the pads and the moved buffers are placed anew, and ``u_adj_b`` ended where it began. The first trial of the idea measured every SRAM after moving the one before it, so that ``u_row_b0`` and ``u_row_b1`` read their windows on a changed tree (-17.2 and -14.9 ps of setup) and stayed, while ``u_col_b`` moved a level without pads, 64 ps earlier, past its window. Only the second trial, which reads all windows first and pads back, was taken to routing. Both trials ran the tree and repair stages from route-6's placed database in a build folder of their own, 8 threads a stage.

.. list-table::
   :header-rows: 1

   * - After the repair stage
     - route-6
     - first trial (``u_col_b`` only)
     - route-7
   * - Hold buffers
     - 4,113
     - 3,991
     - 3,646
   * - on SRAM pins
     - 1,777
     - 1,646
     - 1,298
   * - on register D pins
     - 1,557
     - 1,563
     - 1,565
   * - on scan inputs SI
     - 727
     - 733
     - 735
   * - several types
     - 52
     - 49
     - 48
   * - Setup SS after repair
     - +17.3 ps
     -
     - +10.0 ps
   * - After global routing and repair: setup SS, hold FF
     - +8.6, +7.7 ps
     - not run to the end
     - +9.5, +9.7 ps
   * - Cells after global routing, utilization
     - 62,204, 60.7%
     -
     - 61,688, 60.6%

Routing and the first sign-off
------------------------------

Detailed routing took 7,224 s (120 min on 12 threads, against 84 for route-6, partly because a CI run of the project shared the machine for its first 30 minutes) and ended with no marker, from 24,012 after the first pass (23,827 on route-6). The ECO read -7.1 ps of setup and -0.6 ps of hold on its own extraction and mended both by swaps:

::

   eco: before, setup -7.1 ps, hold -0.6 ps
   eco: setup round 1, 15 cells swapped to a faster flavour, setup 17.9 ps, hold -0.6 ps
   eco: round 1, 17 cells swapped to RVT
   eco: after swaps, setup 17.9 ps, hold 3.1 ps

Every own check passed, and sign-off failed one group:

::

   FAIL  clocks       14 of 16 items passed, 779 s
           fail slew/func/TT: 81.438 ps (at most 60), u_merge.col_pair[37]$_DFF_P_/CLK; 14 of 11707 pins over
           fail slew/shift/TT: 81.438 ps (at most 60), u_merge.col_pair[37]$_DFF_P_/CLK; 14 of 11707 pins over

All 14 pins are on one leaf of the merge copy group, ``clknet_leaf_7_u_merge.copy_clk``: a BUFx16f at (32.5, 181.7) um drives 23 registers and a load inverter, eight of them 45 um to the south at y = 136 um and ten 25 to 37 um to the north. With the flow's extraction its far pins read 86 ps at SS and the northern ones 62 to 69 ps; no pin of any other net read more than 59.5 ps. The leaf and its registers are those of route-6, where this leaf's worst pin read 54.1 ps at TT, so the difference lies in this run's routing around it; the two runs' wires were not compared. The first sign-off's other figures, for the record: setup +17.9 / +142.8 / +206.5 ps at SS / TT / FF, hold +9.2 / +8.4 / +3.1 ps, ``clk`` skew 68.4 ps, port-register skew 34.8 ps, IR drop 1.11% VDD and 1.24% VSS, power 55.36 mW at TT (clock 4.88 mW), 61,688 cells placed, 60.6%, 533,514 um of wire. The clock report on that database read 3,993 hold buffers (D 1,735, SI 789, SRAM 1,414, several 55) and a ``clk`` skew of 68.4 / 57.4 / 52.6 ps at SS / TT / FF, the eight far registers being the latest.

The ECO was then given a split of such a leaf (commit 9bc341e, taken back by commit 7957090): each clock net with a register pin above 60 ps of slew at SS, sign-off's limit at TT, moves its registers more than 20 um from the leaf buffer, on each side, to a copy of the leaf buffer at their centroid, fed from the leaf buffer's own input net, and its incremental round reroutes the changed nets. The stage ran again from the filled database:

::

   eco: 1 clock leaves above 60.0 ps of clock-pin slew at SS
   eco: clknet_leaf_7_u_merge.copy_clk split, 10 registers to clkslew_1_north
   eco: clknet_leaf_7_u_merge.copy_clk split, 8 registers to clkslew_1_south
   eco: 2 buffers added, 4 nets to route

Its incremental detailed routing did not converge. Each iteration swept the whole die (27 and 29 minutes for the first two, on 8 threads), and the markers stood at 883 after the first iteration and 876 after the second, so the run was stopped in its third iteration and the split was taken back. Where the markers lay was not read: the router writes its marker report only at the end. The new BUFx16f copies were legalized into a filled and routed area with every other cell locked, and the leaf buffer's input net, a clock net of the tree, was rerouted whole; either may be the cause.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Notes
   * - synthesis, floorplan, scan, grid
     - 145, 6, 5, 5 s
     -
     -
     - as route-6
   * - global placement, placement
     - 438, 213 s
     -
     -
     - as route-6
   * - tree
     - 233 s
     -
     -
     - as route-6, 245 balance buffers
   * - SRAM clock join and repair
     - 218 s
     - +10.0
     - +12.4 / +10.0
     - 4 SRAMs moved, 6 pads; 3,646 hold buffers
   * - global routing and repair
     - 241 s
     - +9.5
     - +10.4 / +9.7
     - 0 overflow, 347 hold buffers, 60.6%
   * - detailed routing
     - 7,224 s (120 min, 12 threads)
     -
     -
     - 24,012 markers after the first pass, 0 at the end
   * - fill
     - 47 s
     -
     -
     -
   * - ECO, first pass (commit ee030eb)
     - 186 s
     - +17.9
     - - / +3.1
     - 15 swaps for setup, 17 to RVT for hold
   * - ECO, second pass (commit 9bc341e)
     - stopped after about an hour
     -
     -
     - the same swaps, one leaf split in two copies, 4 nets to reroute; routing did not converge (883, then 876 markers), split taken back

Times before detailed routing ran while a rebuild of route-6 and the trials shared the machine.

Clock
-----

The clock report on route-7's database after the first ECO pass and its extracted parasitics, at each corner (``make signoff``'s own checks):

::

   SS  clk  11461 registers  min 276.1  mean 310.5  max 344.4  skew 68.4
       Clock-gate groups of clk: 146, means 298.2 to 322.7 ps, spread 24.4 ps
   TT  clk  11461 registers  min 212.8  mean 236.7  max 270.2  skew 57.4
       Clock-gate groups of clk: 146, means 224.6 to 244.5 ps, spread 20.0 ps
   FF  clk  11461 registers  min 177.3  mean 195.1  max 229.9  skew 52.6
       Clock-gate groups of clk: 146, means 180.6 to 201.1 ps, spread 20.4 ps

   Hold buffers (named hold<N> by the hold repair): 3993 in 2685 chains
     register D pin 1735, scan input SI 789, SRAM pin 1414, several types 55

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5 (release 1.0)
     - route-6
     - route-7, first ECO pass
   * - ``clk`` mean arrival SS / TT / FF (ps)
     - 468 / 339 / 268
     - 309.0 / 235.4 / 193.8
     - 310.5 / 236.7 / 195.1
   * - ``clk`` skew SS / TT / FF (ps)
     - 71.6 / 55.3 / 50.5
     - 63.1 / 49.5 / 42.1
     - 68.4 / 57.4 / 52.6
   * - Group spread SS / TT / FF (ps)
     - 28.3 / 22.1 / 21.2
     - 24.1 / 18.5 / 18.4
     - 24.4 / 20.0 / 20.4
   * - SRAM clock pins against their cone registers, SS (ps)
     - -37.8 to +4.8
     - -37.9 to +0.9
     - -43.1 to +1.6
   * - Hold buffers by endpoint type
     - 4,440: D 1,490, SI 989, SRAM 1,892, several 69
     - 4,514: D 1,669, SI 785, SRAM 1,998, several 62
     - 3,993: D 1,735, SI 789, SRAM 1,414, several 55

The SRAM clock join took 584 hold buffers off the SRAM pins and 521 off the total, against route-6. The register D pins took 66 more. The skew rose at every corner, and its latest registers are the eight far registers of the leaf that failed the slew check, so the split should bring it back; that was not measured. Total power at TT stayed at 55.36 mW (route-6: 55.34 mW) with 516 fewer cells; every class of power is within 0.01 mW of route-6's (clock 4.88 mW).

First sign-off
--------------

signoff-7a is the sign-off run of ``make signoff SIGNOFF_ARGS=--record`` on route-7's database after the first ECO pass, 8 threads. All of the project's own checks passed (floorplan and scan targets, SLVT share 8.0%, cell list, four-state reset, scan shift, clock report at SS, TT and FF, cell-list summary):

::

   longest enable path: 6 buffers and inverters
   shift: 16 chains, 763 to 764 flops on clk and 239 on pclk, 1536 cycles on clk and 486 on pclk, 11832 bits compared, 0 mismatches
   SIGNOFF FAIL bira (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (route-5)
     - signoff-6 (route-6)
     - signoff-7a (route-7, first ECO pass)
   * - Setup SS / TT / FF, ``func``
     - +13.3 / +142.2 / +206.2 ps
     - +15.4 / +130.8 / +196.0 ps
     - +17.9 / +142.8 / +206.5 ps
   * - Hold SS / TT / FF
     - +2.9 / +3.3 / +1.0 ps
     - +5.0 / +5.3 / +3.2 ps
     - +9.2 / +8.4 / +3.1 ps
   * - ``clk`` mean arrival SS, sign-off
     - 468.1 ps
     - 309.0 ps
     - 310.5 ps
   * - ``clk`` skew, sign-off
     - 71.6 ps
     - 63.1 ps
     - 68.4 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 40.0 ps
     - 54.1 ps
     - 81.4 ps, failed
   * - Port-register skew (``func`` SS; all modes)
     - 25.8 ps; 25.8 ps
     - 30.1 ps; 33.0 ps
     - 32.8 ps; 34.8 ps
   * - Static IR drop VDD / VSS
     - 0.94% / 1.21%
     - 1.12% / 1.34%
     - 1.11% / 1.24%
   * - Power at TT on the workload
     - 56.37 mW
     - 55.34 mW
     - 55.36 mW
   * - of which clock, sequential, combinational, macros
     - 5.90, 5.86, 0.84, 43.76 mW
     - 4.88, 5.86, 0.84, 43.76 mW
     - 4.88, 5.86, 0.85, 43.76 mW
   * - Placed cells, cell area
     - 63,850, 9,779 um²
     - 62,204, 9,567 um²
     - 61,688, 9,529 um²
   * - Utilization
     - 61.4%
     - 60.7%
     - 60.6%
   * - Routed wire, vias
     - 549,568 um, 725,458
     - 533,491 um, 709,092
     - 533,514 um, 705,560
   * - Timed endpoints, exceptions
     - 48,801, 13
     - 60,640, 12
     - 60,640, 12

The worst VSS drop moved from the SRAM clock buffer of ``u_adj_b`` to that of ``u_row_b1`` and fell to 1.24%. The ``runs/signoff.csv`` that this run wrote in its clone was not taken into the project, since the run failed.

Not released
------------

Release 1.1 was not made from route-7. Its only failure is the one leaf's clock-pin slew, and an ECO split of that leaf did not converge in routing. The fix left to try is at its cause, in the tree stage: the leaf spans 83 um because the leaf clustering bounds a leaf's register count and not its span (design review C6), and a bound on the span (or on the routed wire that the clustering estimates) would keep such a leaf from being built. That needs a new build from the tree stage on, about two hours, then ``make signoff``, ``signoff run --release``, ``make views`` and ``make port-slack``; none of it was run here. route-8 (runs/route-8.rst) is that build; it became release 1.1.
