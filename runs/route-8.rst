route-8: clock leaves bounded in span, release 1.1's build
==========================================================

route-8 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of main at commit c3e5f02 in an empty build folder, 8 threads a stage and 12 for detailed routing. Against route-7 it changes the tree stage alone: a register left on a trunk net moves to a leaf, and every leaf whose loads span more than 60 um is cut in halves (plan, Clock tree; design review C6). The stages before the tree are route-7's.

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

Routing and sign-off
--------------------

route-8's stages up to global routing gave the second trial's figures line for line (tree and global-routing reports equal). Its detailed routing, sign-off and release run had not ended when this record was written, and no figure of them is given here.
