route-8: clock leaves bounded in span, release 1.1's build
==========================================================

route-8 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of main at commit c3e5f02 in an empty build folder, 8 threads a stage and 12 for detailed routing, with its ECO stage run again at commit 3e86f3e (below). Against route-7 it changes the tree stage alone: a register left on a trunk net moves to a leaf, and every leaf whose loads span more than 60 um is cut in halves (plan, Clock tree; design review C6). The stages before the tree are route-7's.

Cause
-----

route-7 failed sign-off on the clock-pin slew of one leaf of the merge copy group, ``clknet_leaf_7_u_merge.copy_clk``: 81.4 ps at TT against 60 on 14 pins (runs/route-7.rst). The tree builder clusters a leaf by register count (up to 30) and a diameter of 60 um, but the leaves that it returns are not held to 60 um of span: on route-7's database after the repair stage, the half perimeter of the box round each leaf's loads was over 60 um on 9 of 329 leaves named as leaves by the builder, and that leaf's 24 loads spanned 98.7 um (15.3 x 83.4 um). The same leaf read 54.1 ps on route-6, whose tree was the same cell for cell, so the leaf had been a routing detour away from the limit all along. One register of the same group, ``u_merge.row_pair[127]``, hung on a net of the trunk (``clknet_1_0__leaf_u_merge.copy_clk``, a BUFx12 driving four leaf buffers and that register over 127 um), where it read 59.5 ps at SS after routing and arrived a leaf level early.

A probe of route-7's global-routing database, with the global routes' parasitics at SS, gave the slowest register clock pins by net:

::

   slew 91.574799 clknet_leaf_7_u_merge.copy_clk
   slew 61.047939 clknet_1_0__leaf_u_merge.copy_clk
   slew 54.639080 clknet_leaf_8_u_adjacency.data_clk
   slew 51.806812 clknet_leaf_25_clk_regs
   slew 51.055538 clknet_leaf_143_clk_regs

Fix
---

The tree stage (``flow/tree.tcl``), after the builder and before the SRAM clock hook-up, the chain restitch and the balance:

1. A register on a net of the tree that also drives buffers moves to the output net of the nearest of those buffers.
2. Every net of the tree that drives no buffer is a leaf. A leaf whose loads span more than 60 um is cut at the median of its longer side; the far half goes to a copy of the leaf buffer at its centroid, fed from the leaf's input net, and the leaf buffer moves to the centroid of the near half. Halves are cut again until every leaf is inside the bound.

The tree stage's lines on route-8 (the trial below gave the same lines):

::

   tree: u_merge.row_pair\[127\]$_DFF_P_ moves from clknet_1_0__leaf_u_merge.copy_clk to the leaf of clkbuf_leaf_4_u_merge.copy_clk (31.6 um away)
   tree: 1 registers moved from trunk nets to leaves
   tree: leaf clknet_leaf_8_u_adjacency.data_clk (30 loads over 78.4 um) split, 15 loads to clkleaf_split_0
   tree: leaf clknet_leaf_8_u_adjacency.even_clk (17 loads over 78.7 um) split, 9 loads to clkleaf_split_1
   tree: leaf clknet_leaf_47_u_capture.pipe_clk (30 loads over 64.2 um) split, 15 loads to clkleaf_split_2
   tree: leaf clknet_leaf_50_clk_regs (30 loads over 67.8 um) split, 15 loads to clkleaf_split_3
   tree: leaf clknet_leaf_19_clk (4 loads over 82.7 um) split, 2 loads to clkleaf_split_4
   tree: leaf clknet_leaf_35_clk (4 loads over 65.4 um) split, 2 loads to clkleaf_split_5
   tree: leaf clknet_leaf_118_clk_regs (30 loads over 71.5 um) split, 15 loads to clkleaf_split_6
   tree: leaf clknet_leaf_25_clk_regs (30 loads over 64.8 um) split, 15 loads to clkleaf_split_7
   tree: leaf clknet_leaf_8_clk (4 loads over 88.3 um) split, 2 loads to clkleaf_split_8
   tree: leaf clknet_leaf_143_clk_regs (28 loads over 68.3 um) split, 14 loads to clkleaf_split_9
   tree: leaf clknet_leaf_7_u_merge.copy_clk (24 loads over 98.7 um) split, 12 loads to clkleaf_split_10
   tree: leaf clknet_leaf_split_0 (15 loads over 73.2 um) split, 8 loads to clkleaf_split_11
   tree: leaf clknet_leaf_8_u_adjacency.even_clk (8 loads over 69.4 um) split, 4 loads to clkleaf_split_12
   tree: leaf clknet_leaf_split_3 (15 loads over 64.5 um) split, 8 loads to clkleaf_split_13
   tree: leaf clknet_leaf_split_8 (2 loads over 60.1 um) split, 1 loads to clkleaf_split_14
   tree: leaf clknet_leaf_7_u_merge.copy_clk (12 loads over 64.8 um) split, 6 loads to clkleaf_split_15
   tree: leaf clknet_leaf_split_0 (7 loads over 66.9 um) split, 4 loads to clkleaf_split_16
   tree: leaf clknet_leaf_split_12 (4 loads over 62.2 um) split, 2 loads to clkleaf_split_17
   tree: leaf clknet_leaf_split_15 (6 loads over 60.9 um) split, 3 loads to clkleaf_split_18
   tree: leaf clknet_leaf_split_16 (4 loads over 65.4 um) split, 2 loads to clkleaf_split_19
   tree: 20 leaf splits, every leaf within 60.0 um
   tree: 216 balance buffers
   tree: register arrival 337.3 / 354.7 / 384.9 ps over 294 units

The first trial cut the leaves named ``clknet_leaf_*`` and left the trunk register where it was. It made the same 20 cuts, but that register then came first of all registers at 309.8 ps, and its net was the slowest at global routing (61.0 ps at SS), so the second trial added the move and took every buffer-free net of the tree as a leaf; the builder's other leaves were all inside the bound already. Both trials ran the tree, repair and global-routing stages from route-7's placed database in a build folder of their own, 8 threads a stage.

.. list-table::
   :header-rows: 1

   * - Tree, repair and global routing from route-7's placed database
     - route-7
     - first trial (leaf cuts)
     - route-8 (cuts and the trunk register)
   * - Balance buffers; register arrival min / mean / max at the tree, placement estimates (ps)
     - 245; 323.1 / 355.2 / 384.9
     - 216; 309.8 / 354.7 / 384.9
     - 216; 337.3 / 354.7 / 384.9
   * - Hold buffers after repair: all; D, SI, SRAM, several
     - 3,646; 1,565, 735, 1,298, 48
     - 3,470
     - 3,418; 1,343, 747, 1,294, 34
   * - Setup SS, hold SS / FF after repair (ps)
     - +10.0, +12.4 / +10.0
     - +12.0, +14.9 / +10.0
     - +12.0, +14.9 / +10.0
   * - After global routing and repair: setup SS, hold FF (ps)
     - +9.5, +9.7
     - +9.6, +9.8
     - +18.7, +9.7
   * - Overflow, instances, utilization after global routing
     - 0, 66,329, 60.6%
     - 0, 66,060, 60.6%
     - 0, 66,006, 60.5%
   * - Hold buffers after global routing: all; D, SI, SRAM, several
     - 3,993; 1,735, 789, 1,414, 55
     - not read
     - 3,680; 1,395, 822, 1,424, 39
   * - ``clk`` skew, group spread at global routing, SS (ps)
     - 68.2, 24.7
     - not read
     - 46.9, 26.8
   * - Slowest register clock pin at global routing, SS (ps)
     - 91.6
     - 61.0
     - 51.9 (a gate's feed net; slowest leaf 49.8)

Routing and the first sign-off
------------------------------

Detailed routing took 6,739 s (112 min on 12 threads; route-7: 120 min) and ended with no marker, from 23,915 after the first pass (24,012 on route-7). A run of the project's CI at 3 threads shared the machine for its first 25 minutes. The ECO, as route-7 ran it (commit c3e5f02), read:

::

   eco: before, setup -1.4 ps, hold -6.7 ps
   eco: setup round 1, 16 cells swapped to a faster flavour, setup 37.1 ps, hold -6.7 ps
   eco: round 1, 17 cells swapped to RVT
   eco: round 2, 1 cells swapped to RVT
   eco: round 3, 0 cells swapped to RVT
   eco: after swaps, setup 37.1 ps, hold -6.7 ps

Every own check passed, and signoff-8a failed one check by a quarter of a picosecond, with clocks and every other group passing (clock-pin slew 37.1 ps at TT, against 81.4 ps on route-7):

::

   FAIL  slack        34 of 36 items passed, 405 s
           fail hold/func/FF: -0.000245 ns (at least 0), fail_pair[10] to u_capture.b_pair[10]$_DFF_P_/D; 1 of 24314 endpoints miss, by 0.000245 ns in all
           fail hold/shift/FF: -0.000245 ns (at least 0), fail_pair[10] to u_capture.b_pair[10]$_DFF_P_/D; 1 of 36146 endpoints miss, by 0.000245 ns in all
   SIGNOFF FAIL bira (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The next endpoints in sign-off's hold report at FF were ``b_pair[6]`` (+0.4 ps) and ``b_mask[38]``, ``b_mask[127]`` and ``b_mask[151]`` (+1.8 to +1.9 ps), all registers of the capture pipeline behind a ``fail_*`` input. The path is the input port, its BUFx2 input buffer (RVT) and a wire to the register's D pin, with 86 ps of slew there at FF; the register is clocked through the capture pipeline's gate, 221 ps late at FF against the 176 ps early arrival of the port budget's reference register. The flow's timer on its own extraction read this path at -6.7 ps, 6.4 ps below sign-off, where release 1.0's records found the two within 0.4 ps (design review C4); the gap was not traced. The swaps had nothing to slow: the input buffer is RVT already, and the hold round reads the path's cells from the endpoint back and stops at the port.

Fix in the ECO
--------------

The hold round of the ECO stage (``flow/eco.tcl``, commit 3e86f3e) now swaps the capturing register to the RVT flavour of its footprint where no cell of its path can be slowed, if the register's setup at D and from its outputs keeps 40 ps, and takes the swap back where the endpoint's hold does not rise. A probe on route-8's final database measured the RVT flop behind ``fail_pair[10]`` at +5.0 ps of hold at FF (setup at D 386.6 to 366.2 ps, from its output 731.4 to 691.9 ps), while the one behind ``fail_mask[38]``, with 8 ps of slew at D, lost 0.5 ps: the RVT flop's hold time is shorter only at a slow data pin. The stage ran again from the filled database:

::

   eco: before, setup -1.4 ps, hold -6.7 ps
   eco: setup round 1, 16 cells swapped to a faster flavour, setup 37.1 ps, hold -6.7 ps
   eco: round 1, 95 cells swapped to RVT
   eco: round 1, 54 capturing registers to RVT kept, 24 taken back
   eco: round 2, 1 cells swapped to RVT
   eco: round 3, 0 cells swapped to RVT
   eco: after swaps, setup 37.1 ps, hold -4.6 ps
   eco: final, setup 37.1 ps, hold -4.6 ps

No wire moves, so the database is route-8's with 54 registers in another flavour. In signoff-8 the worst hold at FF, +1.4 ps, is the scan input of ``u_capture.b_pair[10]`` itself: in signoff-8a that pin was not among the five worst of ``clk`` (all at +1.9 ps or less), so the RVT flop's hold time at SI (9.7 ps in this path) cost it at least 0.5 ps, and the stage checks only the pin that failed, not the register's other inputs. It passes, but the check is narrower than it should be.

Sign-off
--------

signoff-8 is ``make signoff SIGNOFF_ARGS=--record`` on the clone brought to commit 3e86f3e, in the same build folder: the ECO stage and the stages after it ran again, since the content of ``flow/eco.tcl`` had changed, and nothing before it. Every own check passed (floorplan and scan targets, SLVT share 8.0%, cell list, four-state reset, scan shift, clock report at SS, TT and FF, cell-list summary):

::

   longest enable path: 6 buffers and inverters
   shift: 16 chains, 763 to 764 flops on clk and 239 on pclk, 1536 cycles on clk and 486 on pclk, 11832 bits compared, 0 mismatches
   slvt_share: PASS build/flow/6_final.odb: SLVT 8.0% of 61365 cells (limit 35%), L=16524 R=39912 SL=4929
   PASS  slack        36 of 36 items passed, 212 s
   PASS  clocks       16 of 16 items passed, 580 s
   SIGNOFF PASS bira: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (route-5, release 1.0)
     - signoff-6 (route-6)
     - signoff-7a (route-7)
     - signoff-8 (route-8)
   * - Verdict
     - PASS, 28 checks
     - PASS, 28 checks
     - FAIL: clocks
     - PASS, 28 checks
   * - Setup SS / TT / FF, ``func``
     - +13.3 / +142.2 / +206.2 ps
     - +15.4 / +130.8 / +196.0 ps
     - +17.9 / +142.8 / +206.5 ps
     - +28.5 / +137.1 / +199.5 ps
   * - Hold SS / TT / FF
     - +2.9 / +3.3 / +1.0 ps
     - +5.0 / +5.3 / +3.2 ps
     - +9.2 / +8.4 / +3.1 ps
     - +5.4 / +6.3 / +1.4 ps
   * - ``clk`` mean arrival SS, sign-off
     - 468.1 ps
     - 309.0 ps
     - 310.5 ps
     - 312.0 ps
   * - ``clk`` skew, sign-off
     - 71.6 ps
     - 63.1 ps
     - 68.4 ps
     - 65.6 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 40.0 ps
     - 54.1 ps
     - 81.4 ps, failed
     - 37.1 ps
   * - Port-register skew (``func`` SS; all modes)
     - 25.8 ps; 25.8 ps
     - 30.1 ps; 33.0 ps
     - 32.8 ps; 34.8 ps
     - 32.8 ps; 35.1 ps
   * - Static IR drop VDD / VSS
     - 0.94% / 1.21%
     - 1.12% / 1.34%
     - 1.11% / 1.24%
     - 1.11% / 1.24%
   * - Power at TT on the workload
     - 56.37 mW
     - 55.34 mW
     - 55.36 mW
     - 55.38 mW
   * - of which clock, sequential, combinational, macros
     - 5.90, 5.86, 0.84, 43.76 mW
     - 4.88, 5.86, 0.84, 43.76 mW
     - 4.88, 5.86, 0.85, 43.76 mW
     - 4.91, 5.86, 0.85, 43.76 mW
   * - Placed cells, cell area
     - 63,850, 9,779 um²
     - 62,204, 9,567 um²
     - 61,688, 9,529 um²
     - 61,365, 9,509 um²
   * - Utilization
     - 61.4%
     - 60.7%
     - 60.6%
     - 60.5%
   * - Routed wire, vias
     - 549,568 um, 725,458
     - 533,491 um, 709,092
     - 533,514 um, 705,560
     - 531,472 um, 702,342
   * - Timed endpoints, exceptions
     - 48,801, 13
     - 60,640, 12
     - 60,640, 12
     - 60,640, 12

signoff-8a, on the same database before the second ECO pass, read the same figures except hold at FF (-0.2 ps, failed) and setup at SS (+27.5 ps). Hold at FF, +1.4 ps, is the thinnest of the four runs: the capture pipeline's input registers sit close to the limit, and the flow's own timer reads them about 6.4 ps lower than sign-off (its worst hold after the ECO is -4.6 ps).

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
     - 199, 8, 9, 8 s
     -
     -
     - as route-7
   * - global placement, placement
     - 496, 259 s
     -
     -
     - as route-7
   * - tree
     - 304 s
     -
     -
     - 20 leaf cuts, 1 register moved, 216 balance buffers
   * - SRAM clock join and repair
     - 308 s
     - +12.0
     - +14.9 / +10.0
     - 4 SRAMs moved; 3,418 hold buffers
   * - global routing and repair
     - 260 s
     - +18.7
     - +11.6 / +9.7
     - 0 overflow, 262 hold buffers, 60.5%
   * - detailed routing
     - 6,739 s (112 min, 12 threads)
     -
     -
     - 23,915 markers after the first pass, 0 at the end
   * - fill
     - 55 s
     -
     -
     -
   * - ECO, first pass (commit c3e5f02)
     - 155 s
     - +37.1
     - - / -6.7
     - 16 swaps for setup, 18 to RVT for hold; signoff-8a failed hold by 0.2 ps
   * - ECO, second pass (commit 3e86f3e)
     - 160 s
     - +37.1
     - - / -4.6
     - the same swaps and 54 capturing registers to RVT

Times up to global routing ran while the trials of leaf-1 and a CI run of the project shared the machine. Slacks are the flow's own timer; sign-off's are in the table above.

Clock
-----

The clock report on route-8's final database and its extracted parasitics, at each corner (``make signoff``'s own checks):

::

   SS  clk  11461 registers  min 276.9  mean 312.0  max 342.5  skew 65.6
       Clock-gate groups of clk: 146, means 299.1 to 323.7 ps, spread 24.7 ps
   TT  clk  11461 registers  min 213.7  mean 238.4  max 263.9  skew 50.2
       Clock-gate groups of clk: 146, means 224.2 to 253.4 ps, spread 29.2 ps
   FF  clk  11461 registers  min 176.1  mean 196.8  max 221.2  skew 45.1
       Clock-gate groups of clk: 146, means 181.4 to 213.7 ps, spread 32.2 ps

   Hold buffers (named hold<N> by the hold repair): 3680 in 2440 chains
     register D pin 1395, scan input SI 822, SRAM pin 1424, several types 39

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5 (release 1.0)
     - route-6
     - route-7, first ECO pass
     - route-8
   * - ``clk`` mean arrival SS / TT / FF (ps)
     - 468 / 339 / 268
     - 309.0 / 235.4 / 193.8
     - 310.5 / 236.7 / 195.1
     - 312.0 / 238.4 / 196.8
   * - ``clk`` skew SS / TT / FF (ps)
     - 71.6 / 55.3 / 50.5
     - 63.1 / 49.5 / 42.1
     - 68.4 / 57.4 / 52.6
     - 65.6 / 50.2 / 45.1
   * - Group spread SS / TT / FF (ps)
     - 28.3 / 22.1 / 21.2
     - 24.1 / 18.5 / 18.4
     - 24.4 / 20.0 / 20.4
     - 24.7 / 29.2 / 32.2
   * - SRAM clock pins against their cone registers, SS (ps)
     - -37.8 to +4.8
     - -37.9 to +0.9
     - -43.1 to +1.6
     - -41.8 to -0.0
   * - Hold buffers by endpoint type
     - 4,440: D 1,490, SI 989, SRAM 1,892, several 69
     - 4,514: D 1,669, SI 785, SRAM 1,998, several 62
     - 3,993: D 1,735, SI 789, SRAM 1,414, several 55
     - 3,680: D 1,395, SI 822, SRAM 1,424, several 39

The leaf bound took the clock-pin slew from 81.4 to 37.1 ps at TT and 313 hold buffers off route-7's count, 340 of them on register D pins. The skew at SS fell from 68.4 to 65.6 ps, less than the 46.9 ps that global routing's estimate promised. The group spread rose at TT and FF: the merge counters' gate is the latest group at every corner (+16.9 ps against the register mean at FF, 1,024 registers), and in signoff-8a's failing hold path a trunk buffer of the capture pipeline drove 16 loads and 63 fF, with the leaf below it taking 54 ps at FF. Whether the leaf cuts, whose copies hang on the same trunk nets as the leaves, made the spread rise was not measured. Total power at TT is 55.38 mW (route-7: 55.36 mW), clock power 4.91 mW.
