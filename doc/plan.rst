Rangiroa-BIRA design plan
=========================

Rangiroa-BIRA is the built-in redundancy analyzer of a stacked-DRAM base die. After test, the MBIST collector streams the faulty rows of one subarray pair at a time into it, and it works out which spare rows and spare columns repair the pair at the lowest cost. The answer leaves as fuse words for the fuse programmer. The block is one flat level, ``bira``, on ASAP7 with the yield-approved restricted cell list, clocked at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). It holds about 53,000 logic cells and eight SRAM macros. The plan first counted about 48,000 cells, and the first synthesis with eight search lanes gave 53,051, because only eight lanes reach the lane-fill goal (see Search and Floorplan).

This is the specification of the block. What is visible at the ports, including the exact repair result, is in *Rangiroa-BIRA interface*. Findings against the plan and their fixes are in *Rangiroa-BIRA design review*.

Repair domain
-------------

A subarray pair has 256 word lines (8-bit row address) and 256 columns (8-bit column address). A column is one column-select line, the unit that a spare column replaces. Each pair has SR spare rows and SC spare columns, each 0 to 8 with SR x (SC + 1) <= 32 and SC x (SR + 1) <= 32.

The bound on the spares is what makes a 32 x 32 fail matrix enough. After must-repair, every remaining row line fails in at most SC' columns, and every remaining column line has at most SR' failing rows. A repairable pair therefore has at most SR' + SR' x SC' <= 32 remaining row lines, because each one is either repaired or lies under a repaired column. The same holds for columns. A pair that overflows the matrix is reported as unrepairable.

Two defects need a pair of spares. Word lines 2k and 2k+1 that fail with equal masks are a word-line neighbor short, and columns 2k and 2k+1 that fail in exactly the same rows are a bitline-pair short. Each becomes one composite line of cost 2 that takes spares 2j and 2j+1.

Data flow
---------

A record is one faulty row with its 256-bit fail mask. Because the collector sends every fail of a row seen so far, a later record of a row replaces the earlier one and the stores never need a read-modify-write. That matters because the single-port macros could not merge at one record per cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Unit
     - Module
     - Job
   * - Capture
     - ``bira_capture``
     - Boundary registers, fail count, first, last and lowest eight failing columns, duplicate check against a 32-entry match table, store writes, present map of each side
   * - Stores
     - ``bira_sram_256x128``, ``bira_sram_256x64``, ``bira_store_mux``
     - Eight macros in two sides, and the port multiplexers that hand a side's macros to capture, adjacency or merge
   * - Adjacency builder
     - ``bira_adjacency``
     - One pass over a sealed side: neighbor shorts, bitline-pair shorts, row-line list
   * - Merge
     - ``bira_merge``
     - Must-repair to a fixed point, compaction into the fail matrix, merge tables
   * - Fail matrix
     - ``bira_fail_matrix``
     - 32 x 32 fails, line costs and spares left, in flops
   * - Search
     - ``bira_search``, ``bira_lane``
     - Branch and bound over row choices with eight contexts and LANES lanes
   * - Sequencer
     - ``bira_sequencer``
     - Pair and side control as a safe Petri net
   * - Result writer
     - ``bira_result_writer``
     - Spare assignment, fuse words, status word and counters
   * - Registers
     - ``bira_apb_regs``, ``bira_core_link``
     - APB registers on ``pclk`` and the two handshakes across the clocks
   * - Library wrappers
     - ``bira_clock_gate``, ``bira_sync``, ``bira_reset_sync``
     - ICG cell, two-stage synchronizer, reset synchronizer

Each ping-pong side has two row stores (mask bits 127:0 and 255:128), one column store and one adjacency store, all addressed by row. While one side is captured, the other is analyzed, so the link takes the next pair while the current one is searched.

Stores
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Store
     - Macro
     - Word at row address r
   * - Row store 0 and 1
     - 256 x 128
     - Mask bits 127:0 and 255:128 of row r
   * - Column store
     - 256 x 128
     - [8:0] fail count of row r, [16 + 8i +: 8] its i-th lowest failing column (i = 0 to 7), zero elsewhere
   * - Adjacency store
     - 256 x 64
     - Entry n is row line n in ascending address: [7:0] row address (the even row of a neighbor short), [8] neighbor short, [17:9] fail count

A row with more than eight fails is must-repair for every legal SC, so the eight listed columns describe every row that can reach the fail matrix. The row stores are read once a pair, by the adjacency pass, which needs whole masks to compare rows and to test column pairs.

The kit's fakeram simulation model ORs each write into the old word, which no real single-port SRAM does. Every simulation of ours uses an overwriting model of both macros, and rows whose present bit is clear are never read, so the array contents left by an earlier pair never matter.

Capture
~~~~~~~

Capture registers each record at the boundary and counts its fails, finds its first and last failing column and extracts its lowest eight failing columns over a few pipeline stages. The match table keeps the row, fail count, first and last failing column of the 32 most recent records written in the current pair. Given the collector's rule that a later record of a row contains the earlier fails, a record that equals an entry on all four fields has the same mask, so it is dropped. Its ``fail_last`` and ``fail_pair`` still count.

The table is cleared by a first-record marker that travels down the pipeline with the pair's first record, not at the moment the record is taken. Otherwise an entry written by the previous pair's last record, which is still in the pipeline, would match the next pair's first record and drop a real fail. Every record that is not a duplicate writes the side's two row stores, its column store and its present bit at the row address.

Adjacency pass
~~~~~~~~~~~~~~

The builder reads every present row of a sealed side in ascending address. Row pair k is a neighbor short when rows 2k and 2k+1 are both faulty with equal masks. For column pair k it keeps two flags across the pass, one for "some row fails in both" and one for "no row fails in exactly one". It writes the row-line list into the adjacency store, so the merge passes touch only row lines, and holds 128 row-pair flags, 128 column-pair flags and the line count until the merge copies them.

Merge
~~~~~

The merge takes the merge tables at its start and keeps them until the writer has sent the pair's last word. It walks the row-line list, reading the adjacency store and then the column store of each line, and steps through each line's listed columns one a cycle through a shared read-modify-write port on 256 four-bit saturating column counters. The first pass repairs every row line with more fails than SC and counts the others into the counters, and a scan over the counters then repairs each column line with more rows than SR'. Every later pass checks the open row lines against the columns left, takes the rows that it repairs out of the counters, and is followed by another scan, until a scan repairs nothing. The last scan also builds the column line table (remaining column lines in ascending address), and a compaction pass then writes each remaining row line as one matrix row, matching its listed columns against the table.

One column a cycle keeps the merge at about 9,700 cells, where 256 parallel counter updaters took about 21,300. It costs time instead: a pair takes about 500 cycles on average in unit tests, at most about eight cycles a row line for each pass plus about 260 cycles for each scan. That time overlaps the capture of the next pair.

Search
~~~~~~

The search finds the minimum-cost cover of the compacted matrix, as *Rangiroa-BIRA interface* defines it under Repair result. Rows are decided k at a time in groups, with 2^k >= LANES (k = 3 up to eight lanes, 4 above). The groups are taken from the one holding the highest row line down to group 0, so the short group, n mod k rows, is always decided at the root and every deeper expansion has exactly 2^k children. For a node, the rows decided and not chosen give a partial column need, and with the undecided rows also left out they give the node's completion, which is itself a candidate cover.

Every node of one issue slot decides the same group and shares the path above it. So the slot reads the group's line vectors from the matrix once, together with the columns needed by the excluded rows above the group and by all rows below it, and the row cost of the path. Each lane adds its own choice for the group:

#. OR in the line vectors of the group's excluded rows, giving the partial need, and OR in the rows below, giving the completion's columns.
#. Weight and count both column sets and the chosen rows, saturating at 9, since no more than 8 spares are ever left.
#. Compare the counts with the spares left and the best cost, and return prune, cover or descend.

This gives each matrix bit three loads instead of one for every lane, and it took the search from about 22,400 to 15,100 mapped cells at eight lanes in trial synthesis. A node is pruned only when its row cost or partial column cost exceeds the spares left, or its bound is strictly above the best cost found. So every cover of minimum cost is evaluated, and the best register, which prefers the lower cost and then the lower bit vector, ends with the exact answer whatever the order of search. Lanes are ordered by ascending row set within a slot, so the best update compares lanes by cost alone.

.. list-table:: Search loop
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 1
     - Context selected, line vectors read from the matrix
   * - 2
     - Children formed, lane input registers
   * - 3
     - AND, column OR-reduce, first counter levels
   * - 4
     - Weighted counts finished, saturating at 9
   * - 5
     - Bound and feasibility compare
   * - 6
     - Best-cost update, survivor mask, next node
   * - 7
     - Context register written

Seven cycles from a line-vector read to the next branch decision is the loop limit. Eight contexts circulate through an eight-stage ring and take issue slots in turn, so a context's verdicts are back before its next slot, and the lanes get LANES candidates every cycle while the contexts hold work. A context keeps its decision path and an untested and a survivor mask for each level. At its slot it expands its deepest survivor or issues the untested nodes left at its deepest level. An idle context takes half of the untried siblings of the context with the most work, through a donation buffer. The search also stops at the cycle limit set over APB. After it stops, lane 0 spends six more cycles computing the needed columns and costs of the winning row set, and these cycles are not counted in SEARCH_CYCLES.

With eight lanes a 3-row expansion fills exactly one slot. With 9 to 12 lanes a 16-child expansion takes two slots and the lanes test about 7.9 candidates a cycle, no more than with eight, so LANES = 8 is the only count from 6 to 12 that reaches the 0.95 fill goal (trial runs of the search alone gave 0.986 to 0.989 at 8, 0.65 at 6, 0.79 at 10 and 0.66 at 12).

Sequencer
---------

The pair-level control is a safe Petri net. Its next marking is computed in one cycle in the form of equation (14) of *A Method Based on Petri Nets and a Matrix Model to Implement Reconfigurable Logic Controllers* (IEEE Transactions on Industrial Electronics, 2010, Section II-B):

   NP = ((F & (CP ⊙ TIᵀ)) ⊗ TO) | (CP & ¬(F ⊗ TI))

In that form a marked place stays marked only while no condition of its output transitions is true. At a join whose other input place is empty, a bare guard would clear the place although nothing fires, and the token would be lost. We therefore build each condition f as its guard ANDed with the marking of all its input places and with a fixed-priority mask, so that F equals T and the equation stays exact.

.. list-table:: Places (X is side A or B)
   :header-rows: 1
   :widths: 35 65

   * - Place
     - Marked while
   * - X_free, X_capture, X_sealed, X_adjacent, X_merge, X_fill, X_released
     - Side X is in that state (exactly one at a time)
   * - next_A, next_B
     - The next pair goes to that side
   * - turn_A, turn_B
     - The next adjacency pass is on that side
   * - builder_free
     - The adjacency builder is idle
   * - matrix_free, matrix_A, matrix_B
     - Owner of the fail matrix and search
   * - tables_free, tables_A, tables_B
     - Owner of the merge tables
   * - writer_free, writer_A, writer_B
     - Owner of the result writer

.. list-table:: Transitions (Y is the other side)
   :header-rows: 1
   :widths: 14 34 22 30

   * - Transition
     - Input places
     - Guard
     - Output places
   * - start_X
     - X_free, next_X
     - first record taken
     - X_capture, next_Y
   * - seal_X
     - X_capture
     - last record written
     - X_sealed
   * - adjacency_X
     - X_sealed, turn_X, builder_free
     - 
     - X_adjacent, turn_Y
   * - merge_X
     - X_adjacent, tables_free
     - pass done
     - X_merge, tables_X, builder_free
   * - fill_X
     - X_merge, matrix_free
     - must-repair done
     - X_fill, matrix_X
   * - release_X
     - X_fill
     - matrix loaded
     - X_released
   * - free_X
     - X_released
     - 
     - X_free
   * - done_X
     - matrix_X, writer_free
     - search done
     - matrix_free, writer_X
   * - finish_X
     - writer_X, tables_X
     - status word sent
     - writer_free, tables_free

The initial marking is A_free, B_free, next_A, turn_A, builder_free, matrix_free, tables_free and writer_free. The order tokens make both sides alternate, so pairs leave in the order in which they came. The merge tables exist once, so they are owned like the matrix: a pair whose adjacency pass is done waits for them while the previous pair is still being written. The merge copies the adjacency flags in its first cycle, so the builder is free for the other side at once. The place invariants (each side in exactly one state, exactly one token in each owner and order group) are asserted in every cycle.

Result writer
-------------

At ``done_X`` the writer latches the chosen rows, the needed column lines, the costs and the result code. It marks the chosen lines in the must-repair maps, then scans each map twice with a priority encoder, first for composite lines and then for single ones, so the spare indices come out in the order that *Rangiroa-BIRA interface* specifies. Words go through a two-entry FIFO to the fuse port. After the status word is queued, the writer returns the merge tables and sends its counters to the register block.

Since revision 1 (release 1.2) every fuse word carries an odd parity bit, bit 24 of a repair word and bit 16 of a status word. The writer computes it where it forms the word that it pushes into the FIFO, as an XNOR over the word's other fields. From there on it is an ordinary bit of the word, held in the FIFO, the ``fuse_data`` port register, the writer's ``status_last``, the core link's copy for ``pclk`` and the LAST register. We compute it at the source for two reasons. It then covers the word all the way to the far side of the die, so a single bit that flips in the FIFO, in the port register or on the wire shows up as even parity at the fuse programmer. And no logic is added behind a port flop or on the ``fuse_ready`` side of the FIFO. Both were zero fields in release 1.1, but bit 24 of a status word holds a bit of its spare-row count and bit 16 of a repair word an address bit, so every holder of the word already had flops for them. The change therefore adds only the two parity trees in front of the FIFO and the REVISION field in the PARAMS read.

The status word's parity comes from registers alone (result code, used counts and pair name). The repair word's parity also depends on the emitted address, whose low three bits come from the group's priority encoder late in the cycle. Ordered by arrival, its tree puts two XOR2 levels between the encoder and the push multiplexer, and five if it is not, at about 50 ps a level at SS (XOR2x1, RVT, fanout 2). On release 1.1's final database with its extracted parasitics, the flow's timer at SS gives the path from the group register through the encoder into bit 16 of the FIFO, which carries the same address bits, 460 ps of setup slack, so about 200 to 360 ps should remain at bit 24. The worst paths into both FIFO bits stay those of the write enable (291 ps at bit 16, 317 ps at bit 24), which the change does not touch. The measured slack after the ECO is given in the ECO's run record.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Logic
   * - ``clk``
     - 1.0 ns
     - Everything but the register block
   * - ``pclk``
     - 10 ns
     - ``bira_apb_regs`` and the ``pclk`` halves of the handshakes

The two clocks are asynchronous. Configuration crosses from ``pclk`` to ``clk``, and the counters back, through four-phase request and acknowledge handshakes with two-stage synchronizers on both control lines. The data is held stable while the request is up, and is taken only after the synchronized request, so it needs no synchronizer of its own.

Either side can be reset while a transfer is up, and a request launched before the receiver's reset ended must not count as an answer to what the receiver asks after it. So the receiving side's request synchronizer (the core's for the configuration, the register block's for the counters) is not reset, and at the first edge after its reset the receiver looks at the request. One that is up is acknowledged without being taken, and the receiver asks (``config_need``, ``status_ask``) and takes transfers only once it has fallen. A request launched during the reset has been up for longer than the synchronizer's two edges by then, because every reset lasts 40 ns. The core's configuration becomes valid only on a transfer launched after its reset ended, and CORE_RESET clears only on counters launched after the register block's reset ended. With a counters request up at the release, CORE_RESET clears at the tenth ``pclk`` edge at the latest, against the seventh otherwise. STATUS.LOADED reads 0 while the core asks. The capture side drops ``fail_ready`` for one cycle whenever the core takes a configuration, so that no first record meets fields that came with CONFIGURED clear.

Every crossing is timed with ``set_max_delay -ignore_clock_latency`` of 1.0 ns and ``set_false_path -hold``.

Each reset is synchronized at assertion and at release by three plain flops. The logic is reset from the last stage, and the port handshake flops from the middle stage as well, so they drop one edge before the logic enters reset and no transfer completes at an edge at which the logic is held. A reset must last 40 ns, four ``pclk`` periods. That covers three ``pclk`` edges of synchronizer and the request line of a handshake that must be seen low by the other side before a new transfer starts. No ASAP7 scan flop has an asynchronous reset, so every register resets synchronously. Clock gates get the synchronized reset ORed into their enables, so gated flops see edges while in reset.

Test
----

Every flop is a scan flop except the synchronizer first stages and the reset synchronizers. Chains are split by clock, 15 on ``clk`` and one on ``pclk``, so they need no lockup latches, and none ends on a synchronizer's first stage. ASAP7's scan flop has only an inverted output, so the chains invert at every stage. Clock gates are ICGx1 cells behind ``bira_clock_gate`` with their test enable on ``scan_en``. The fail matrix, the lane inputs, the capture pipeline and the merge counters are gated, each by its own enable. In ``shift`` both clocks run at 100 MHz with ``test_mode`` held at 1. ``scan_en`` is held at 0 in ``func`` but left free in ``shift``, because the tester switches it between shift and capture at the shift clock, so its 4 ns port budget is timed to every scan flop and clock gate. The flow's constraints leave both free, so that shift paths through the gates get hold repair.

Physical plan
-------------

Restricted cell list
~~~~~~~~~~~~~~~~~~~~

The yield-approved list removes every logic cell with a drive below x1, every AO, OA, AOI or OAI gate with more than six inputs, and every SLVT sequential cell. The build writes restricted copies of the installed Liberty files, the flow reads only those, and a checker fails any stage whose netlist holds a cell off the list (synthesis, floorplan, scan, placement, clock tree, each repair, fill). SLVT cells must stay under 35% of all cells. The half adder and the small majority gate are among the removed cells, so counters are built from XOR2 and MAJ cells of x1 and above.

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Estimate
   * - Flops
     - about 10,000 scan flops at 0.36 um²
   * - Other cells
     - about 38,000 at 0.09 um²
   * - Macros
     - 6 x 16.72 x 84.0 um + 2 x 16.72 x 42.0 um = 9,831 um²
   * - Core at 56%
     - (3,600 + 3,400 + 9,831) / 0.56 = about 30,000 um²
   * - Outline at 1.5:1
     - about 142 um wide and 213 um high

The first synthesis gave 53,051 logic cells (about 7,990 um² of cell area) with LANES = 8, so the core at 56% is 146.016 x 220.320 um and the die 150.336 x 224.640 um (33,771 um², sides 1.49:1). The outline was frozen with the RTL at commit ``2eb96c6``, and the die area is a locked goal. Eight lanes are kept although six would land nearer 48,000 cells, because only eight reach the lane-fill goal (see Search).

Floorplan
~~~~~~~~~

The outline is tall, with sides in the ratio 1.5:1. Side A's macros hang from the north edge and side B's mirror them on the south edge. Every fakeram pin lies on one vertical edge, so the macros stand in pairs that face a channel of about 16 um between them, pin edge to pin edge: row store 0 faces row store 1, and the column store faces the adjacency store. Four macros and two channels take about 99 um of the width.

::

   north: side A, macros hanging from the edge, pin edges facing channels
   +--------------------------------------------------------+
   | RS_A0 >| ch |< RS_A1   CS_A >| ch |< AS_A |           |
   |        |    |                |    |       |  search:  |
   +----------------------------------------------+  matrix  |
 W |  capture      merge        adjacency         |  and     | E
 fail_*  (middle band, about 45 um high)          |  lanes   | fuse_*
   +----------------------------------------------+          |
   | RS_B0 >| ch |< RS_B1   CS_B >| ch |< AS_B |   result   |
   |        |    |                |    |       |   writer   |
   +--------------------------------------------------------+
   south: side B mirrored; apb_*, clocks, resets, scan_* east of the macros

The channels are 16.0 and 15.95 um wide, and the middle band runs from y = 86.2 to 138.5 um. The middle band carries capture, adjacency and merge between the two sides. The east third holds no macro. The fail matrix sits at its center with the lanes around it, which is the congestion hot spot, so its placement density is set lower than the band's. The result writer sits at the east edge. The fail pins are on M4 on the west edge within the middle band, the fuse pins on M4 on the east edge, and the rest on M5 on the south edge.

Hold repair uses BUFx2 alone, because the list removes the delay cells. About 976 macro inputs need 50 ps each, and shift paths need buffers wherever consecutive flops of a chain are clocked apart. After the tree, the restitch and the SRAM clock join described under Clock tree, route-8's final database (release 1.1) holds 3,680 hold buffers, of which 1,424 delay SRAM pins, 1,395 register D pins and 822 scan inputs (route-7, before the leaf bound: 3,993, of which 1,735 on register D pins; route-6, without the SRAM clock join: 4,514, of which 1,998 on SRAM pins). The rows beside each macro's pin edge are kept for them.

Clock tree
~~~~~~~~~~

``clk`` reaches 11,461 registers and the eight SRAMs. 4,310 registers run free, and 7,151 sit behind 145 clock gates, whose groups range from three registers (a lane's node gate) to 2,243 (the capture pipeline). ``pclk`` reaches 246 registers and has no gate. The tree is built after detailed placement, with wires estimated on M5, the tree's main layer (about 19 ohm/um, where the platform's default clock wire has 51).

The insertion delay of a balanced tree is that of its slowest unit, where a unit is a clock gate with everything behind it, or a leaf of free registers. So the structure is chosen to make the slowest units fast, and everything else is padded up to them:

1. Every gate of 20 registers or more is placed at the centroid of its registers, so its subtree starts in the middle of its group. The five gates of 200 registers or more (capture pipeline, merge counters, merge copy, adjacency data and adjacency even) become ICGx4 in LVT.
2. The tree builder builds the gated subtrees and the free tree from BUFx4 to BUFx16f, with leaves of up to 30 registers within 60 um. Such a leaf loads its BUFx16f with about 30 fF of clock pins and wire, which gives 32 ps (LVT) to 38 ps (RVT) of clock-pin slew at SS against the 60 ps limit, and the free tree needs 149 leaves where 16-register leaves needed 280, which saves a level. The builder bounds a leaf's register count but not its extent, so the tree stage bounds the extent afterwards. A register that the builder leaves on a net of the trunk, which also drives buffers, moves to the leaf of the nearest of those buffers. A leaf whose loads span more than 60 um (half the perimeter of the box round their locations) is cut at the median of its longer side, each half driven by a copy of the leaf buffer at the half's centroid and fed from the leaf's own input net, so that it keeps its level, until every leaf is inside the bound. On route-7's placed database this made 20 cuts and moved one register, and the slowest clock pin at global routing fell from 91.6 to 51.9 ps at SS (runs/route-8.rst).
3. The clock port's environment is the smallest buffer, so a BUFx16f sits at the ``clk`` pin (south edge, x = 104.9 um) and drives the 100 um to the trunk. Release 1.0 let the port drive that wire, with 193 ps of slew and 80 ps of delay at SS.
4. The builder pads its trees against each other with delay buffers from its own estimate (38 of them, five in a row ahead of the whole free tree). They are removed, and the balance below pads on measured arrivals instead.
5. Each unit's arrival is measured at SS on a legal placement. A gate whose unit alone comes more than 20 ps after the 98th percentile of the unit means takes its clock from the root through a BUFx16f of its own, with a repeater every 90 um of the run, so that the gate's clock pin stays inside the slew limit. This takes the capture pipeline, the merge counters and both large adjacency gates (382 to 420 ps against 362 ps).
6. The target is the 98th percentile of the unit means. An early unit is padded with BUFx2 cells (about 20 ps each) at the highest instance of the tree under which every unit is early by at least that much, so a single pad serves a whole subtree, and a late unit gets faster cells (a small gate becomes ICGx2, its leaf buffers SLVT). Every round legalizes and measures again.

At placement estimates this predicts a root of 38 ps, a trunk of 150 to 200 ps to the gates, 45 ps through a gate and 75 to 190 ps behind it, and a mean register arrival of about 355 ps late at SS, which is about 338 ps midway between early and late with the 5% derates. The port budgets count from that midway mean. The routed tree of release 1.0 came out at 0.955 times its placement estimate, so the routed mean should be about 323 ps, against 468 ps in release 1.0. A shorter tree also costs less on-chip variation: with 5% on each side past the common point, a pair of registers that part at the root loses about 0.1 times its insertion delay in hold.

The tree builder would put the SRAM clock pins on a tree of their own, clocked well apart from the registers, so they are taken off the net while the tree is built. Afterwards each SRAM gets its own buffer beside its clock pin, fed from the same net as the nearest free leaf, so that it sees about the registers' latency.

Where each SRAM clock pin joins is then set from its own timing window, read at the start of the repair stage with the constraints of the built tree and before any repair. Each input of a macro needs 50 ps of hold, and every ps by which the SRAM is clocked earlier is a ps of hold that repair does not have to buffer on each of its 74 or 138 inputs. The read path gives the other side no bound: the macros' clock-to-output is 218 ps, and the read paths have 330 ps of setup slack or more. The bound is the setup of the paths into the SRAM. The window is therefore the setup slack of the SRAM's input paths at SS less 20 ps, capped at the hold that its inputs need at FF to reach +10 ps. An SRAM with a window of 10 ps or more takes its buffer's input one level up the tree, and BUFx2 pads go in front of the buffer until the measured gain fits the window. On the placed tree of route-6 the windows were 24.9 ps for ``u_adj_b``, 58.5 ps for ``u_col_b`` and 22.6 and 24.3 ps for the side B row stores. The other four had none: side A's row stores and ``u_col_a`` have input paths that miss setup before repair (-9 to -55 ps), and ``u_adj_a`` needs no hold. After legalization the side B column store came 18 ps earlier and the side B row stores 3 and 20 ps earlier, ``u_adj_b`` not at all. Repair then added 1,298 SRAM hold buffers where it had added 1,777 (runs/route-7.rst).

The scan enable is built in the same stage as a tree of its own from the ``scan_en`` pin: leaves of up to 40 enables within 40 um on BUFx12f, two levels of BUFx12f above them in groups of eight and six, two BUFx16f at the top and a BUFx16f root beside the pin, with a repeater on the run of about 190 um to the north half. That is six cells to the deepest scan flop, where placement repair had grown a chain of 74. Its slew stays under 90 ps against the 320 ps limit, and it reaches the last enable in about 430 ps at SS, far inside the 6 ns that the 4 ns port budget leaves at the shift clock.

The scan chains are stitched by location before the tree exists. Once the tree is built, the flops of each chain that share a leaf net are made consecutive, with the leaves in the order in which the chain first meets them. A shift path then mostly runs between flops with the same clock arrival, and the chain's length and membership stay as they were. The flow's constraints are read again with the tree built, so that port budgets count from the registers' mean clock arrival, and setup is repaired at the slow corner and hold at the slow and fast corners. The hold margin of 10 ps is measured, not assumed. On release 1.0's final database at FF, the flow's timer with placement estimates was optimistic against sign-off by at most 9.9 ps for 99% of the 13,565 endpoints within 30 ps of failing (median 0.1 ps), while with the extracted parasitics it matched sign-off within 0.4 ps.

Routing
~~~~~~~

Signals route on M2 to M7 and clocks on M4 to M7, with every layer's global-routing capacity reduced by a quarter. After global routing, timing is repaired again on the global routes' parasitics, and the changed nets are rerouted incrementally. After detailed routing every free site is filled, and the design is extracted once the database is saved, because extraction drops the router's patches from the session. An ECO stage then times the extracted design at both corners and mends hold misses by swapping cells on a failing path to the slower RVT flavour of the same footprint, which moves no wire. Where a path has no such cell, as a port input through its RVT input buffer, the capturing register takes its RVT flavour, and keeps it only where its hold rises. Wherever hold is still below +3 ps, hold buffers go in with every other cell locked, and only their nets are routed again, with the clock tree's non-default rule lifted for that route (see the next paragraph). The stage reads the SDC after the extraction, so that the port budgets count from the same register as in sign-off.

Release 1.2 was made by a functional ECO on release 1.1's final database rather than a new layout, with the scripts in ``eco/``, which run at commit 4fa4a3f. Release 1.3 is a new layout of the current RTL by the flow above, so the ECO is not part of its build. In the ECO the changed RTL is synthesized with the flow's own settings, and ``eco/netlist_diff.py`` finds the registers whose next state differs, by structure first and then by an equivalence proof wherever synthesis mapped unchanged logic differently. The patch rebuilds those registers' input cones from the new netlist, reusing every existing net of the same structure, and removes the old cells that nothing reads any more. New cells start at the centre of what they connect to and are legalized with every other cell locked, in room made by taking out the fill within two rows and 2 um of each, and only nets whose pins changed lose their wires before incremental global and detailed routing. The detailed router runs with the clock tree's non-default rule lifted from the tree's nets and put back before the database is saved: a new routing session reads that rule onto the vias that the first route laid at the tree's pins to the default rule, and flags each one near a rail (runs/eco-2.rst). The timing round then reads the extraction at SS, TT and FF before the constraints, so that the port budgets count from the same register as in sign-off, swaps flavours for setup and hold, and checks a register's swap on its D, SI and SE pins at every corner. Hold buffers, whose routing is another pass of the detailed router over the whole die, go in only where a hold miss is left.

Power
~~~~~

Signals route on M2 to M7. The grid is M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps, with M5 straps over each macro's M4 rails. The static IR-drop limit is 2.5% of each rail (17.5 mV at the typical 0.70 V), with 3.0 mW for each 256 x 128 macro and 1.6 mW for each 256 x 64 macro. The macros alone draw 21.2 mW and the flop clocks about 8.6 mW on about 0.03 mm², which is 1.3 to 1.6 W/mm². A grid fed over all its top straps would show almost no drop, so sign-off feeds it only at the base die's power bump positions, taken as a 55 um grid of points on the M9 straps, with the M9 straps to be widened under each point. The first sign-off run fed the grid at those points with the straps not yet widened and read 3.0% (run signoff-2), which is still open. The block is flat, so the whole 2.5% belongs to it.

The macro models have only a typical timing view, so their arcs carry a 10% derate (delays 10% shorter early and longer late, setup and hold times 10% longer), and figures that rest on them are estimates.
