eco-1: fuse-word parity and the revision field, by ECO on release 1.1
=====================================================================

eco-1 makes release 1.2's functional change on release 1.1's final database (base-1, runs/base-1.rst) without a new layout. The change (*Rangiroa-BIRA interface*, Change history) gives every fuse word an odd parity bit and reads the design revision in PARAMS[15:8]. The RTL and testbench changes are the patches ``eco/rtl.patch`` and ``eco/tb.patch``, which the Makefile applies to copies of ``rtl/`` and ``tb/``, and the ECO is a sequence of scripted stages in ``eco/``, each saving its database in ``build/eco/flow``.

Bench
-----

The bench of release 1.2 is release 1.1's with ``eco/tb.patch`` applied, and the vectors come from the changed model (``model/gen_vectors.py``). Its difference from release 1.1's bench:

- Added: every word transferred on the fuse port is checked for odd parity (``fuse word ... has even parity; every fuse word has odd parity``), and every nonzero read of LAST likewise. Both count the words and reads they check, and the final checks fail if either count is 0.
- Added: the power-up read of PARAMS, in every run, checks REVISION (``PARAMS reads ..., revision 0, but the design is revision 1``) and that LANES is 8.
- Changed, because the specification gave the fields a new meaning: the bench's own probe pairs (tests ``apb`` and ``reset_*``) build their expected words with the parity bit, and two zero-field checks of a pair stopped by its limit now cover bit 25 of a repair word and bits 18:17 of a status word, where they covered 25:24 and 18:16. With the old checks, ``limit`` fails on the patched RTL.

Each added check was seen to fail once on a bad input, a patch of the patched RTL whose first lines say 'deliberate test bug' (``make eco-bench-selftest``, in CI): ``tests/cases/eco_parity_flipped.patch`` inverts the parity bit in the port register (``smoke`` and ``apb`` fail on the parity of fuse words and of LAST), and ``tests/cases/eco_revision_zero.patch`` reads revision 0 (both fail on the revision). The parity bug sits in the port register because the writer's own assertion on the parity of each queued word would stop a simulation earlier. On the patched RTL the bench passes its 12 runs, and sign-off's function checks pass: bench 16 of 16 items, coverage, and mutants with the survivors 4 and 91 of release 1.1. Not checked by the bench: LAST of 0 (which has no parity), PARAMS after ``presetn`` alone and PARAMS[31:16].

Reference synthesis and the difference
--------------------------------------

The patched RTL went through the flow's own synthesis recipe (``make eco-synth``): 57,695 cells against release 1.1's 56,734, with the same 11,852 registers and clock gates by name. Synthesis maps unchanged logic differently from one run to the next, so ``eco/netlist_diff.py`` compares the two netlists endpoint by endpoint. It hashes the structure of each endpoint's cone (register data and clock-gate enables, macro inputs, outputs), read through buffers, and gives every endpoint whose structure differs to Yosys's equivalence pass, with the registers, macros and ports as shared inputs, in six runs side by side:

::

   endpoints 12912, 4898 of them mapped differently, 4893 of those proved equal
   endpoints changed 5
     u_regs.apb_prdata[8]$_SDFFE_PP0P_/D
     u_writer.fifo_word_q[0][16]$_DFFE_PP_/D
     u_writer.fifo_word_q[0][24]$_DFFE_PP_/D
     u_writer.fifo_word_q[1][16]$_DFFE_PP_/D
     u_writer.fifo_word_q[1][24]$_DFFE_PP_/D
   cells to add 92
   synthesized cells left without a load 19

These are the five registers whose next state the change alters: the two FIFO entries' bits 24 and 16, where the parity bit enters the word, and bit 8 of the APB read data, where PARAMS reads the revision. No register is added or removed. Every holder of a fuse word downstream of the FIFO (the port register, ``status_last``, the core link's copy and LAST) already had flops for bits 24 and 16, since both bits carry data in release 1.1 (a bit of the status word's spare-row count and an address bit of a repair word), and only their source changes. So no scan flop is added, no chain changes and no clock sink is added.

The patch list (``build/eco/flow/patch_list.tcl``, written by ``eco/netlist_diff.py``) rebuilds the five cones from the reference netlist. It stops wherever a net of the same structure exists in release 1.1's synthesis and its driver is still in the final database, so the new cells read 77 existing driver pins: registers, input buffers and shared logic. The 92 new cells are named ``eco_1`` to ``eco_92``: 34 XOR2 and XNOR2 cells for the two parity trees and 58 cells of the write multiplexers and the PARAMS read, all from the restricted list. The 19 cells that drove the five registers' old data inputs and read nothing else are removed.

Stages
------

The stages run one after another from ``make eco-gds``, each in an OpenROAD session of its own with the restricted libraries:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
     - What it does
   * - patch
     - ``eco/patch.tcl``
     - ``7_patch.odb``
     - reads release 1.1's final database, removes the fill, locks every cell, adds the patch's cells and connections, removes the cells that nothing reads, places the new cells at the centre of what they connect to and legalizes them, destroys the wires of every net whose pins changed, and routes those nets globally in incremental mode
   * - route
     - ``eco/route.tcl``
     - ``7_route.odb``
     - detailed routing among the wires that stay
   * - fill
     - ``eco/fill.tcl``
     - ``7_fill.odb``, ``7_fill.spef``
     - fill and extraction
   * - timing
     - ``eco/timing.tcl``
     - ``7_final.odb``, ``7_final.spef``
     - the timing round at SS, TT and FF on the extraction, with buffers and another route only for a hold miss

The patch stage took 53 s. Its lines:

::

   eco: 92 cells added, 5 endpoints reconnected
   eco: 19 cells removed
   eco: 187 nets to route
   total displacement         39.9 u
   max displacement            1.4 u
   delta HPWL                    0 %

No cell of the start moved (the stage stops if one does). The 187 nets are the 92 new cells' output nets and 95 existing nets whose pins changed: the nets that the new cells read and those that lost a load with the removed cells. The design has about 62,600 nets, so this is 0.3% of them.

Detailed routing did not close. Three attempts were made, A with the scripts of commit ec9dc92, B of commit 0fa8280 and C of commit 86a0433:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Threads
     - Result
   * - A
     - 12
     - killed by the kernel's out-of-memory killer at 40% of the first pass (28.2 GB), while release 1.1's sign-off ran beside it; 395 markers at that point
   * - B
     - 8
     - pin access of the whole design 4 min 28 s (38,812 groups), first pass 24 min 12 s (28.8 GB) with 1,152 markers, second pass stopped at 60% after 12 min with 1,054
   * - C
     - 8
     - as B with two free sites beside each new cell instead of one: first pass 25 min 1 s (28.5 GB) with 1,153 markers, 338 of them M1 spacing as in B; stopped at the start of the second pass

The router walks the whole die in every pass, although only 187 nets lack wires, and each pass took about as long as one of the first four passes of release 1.1's full route (17 to 27 minutes on 12 threads). Attempt B's markers after the first pass, by layer:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      7      0      3      0
   EOL                  0     11      0      4      0      1      0      0
   Metal Spacing      338    528      0     15      0      2      0      0
   Recheck              0     15      0     15      0     10      0      1
   Short                0     48      2     36      1      6      0      3
   eolKeepOut           0     81      0     16      0      9      0      0

Most are M1 and M2 spacing, which on this kit's cells is mostly pin access, so the first suspect was a new cell beside a routed cell whose pin access was routed without it. Of the new cells' 184 sides, 35 had the single free site of padding and 26 two sites. Attempt B ended before the router wrote its marker report, so where the markers lie was not seen. Attempt C moved every new cell's neighbours a site further off and left the count where it was (1,153 against 1,152, and the same 338 on M1), so the new cells' neighbours are not the cause. The router's option for a marker report after each pass wrote none, and it was taken out again, as was the second free site.

A control followed, from a scratch script that is not kept (read the database, remove the fill, ``detailed_route -droute_end_iter 1``): release 1.1's final database, with its fill removed and nothing else changed, routed again by the same command at 12 threads for one pass. It gave 862 markers, all of them spacing, and the same wire length as before (531,472 um):

::

   [INFO DRT-0199]   Number of violations = 862.
   Viol/Layer          M1     M2     M3
   Metal Spacing      336    521      5

So about three quarters of the ECO's markers are the router's reading of the unchanged database, which sign-off's routing check passes (its DRC run was not read for them), and the patch adds about 290 (the shorts, line-end and cut-spacing markers and a few spacing ones). The flavour swaps of release 1.1's ECO stage are not the cause, since the kit's LEF gives the three flavours of a cell the same shapes on every layer but the threshold implants. Its second pass (20 min) left all 862 where they were, so the router does not clear them itself. Its marker report shows that every one of them involves a clock net, most of them a clock net's M1 or M2 shape beside a supply rail:

::

   430 Metal Spacing M2  clock net and VDD or VSS
   268 Metal Spacing M1  clock net and VDD or VSS
   115 Metal Spacing M1, M2  clock net and a signal net
    36 Metal Spacing M1, M2  two clock nets
     8 Metal Spacing M1  one clock net
     5 Metal Spacing M3  clock net and another net
   413 distinct nets, for example clknet_0_u_adjacency.pair_clk (13), clknet_0_clk (9)

The clock nets are the tree's own (``clknet_*``, ``clkbal_*``), so the next thing to read is how a new routing session treats the tree's wires and pins on M1 and M2 against the rails, against how the first route and sign-off's routing check treat them (the clock tree's layers are M4 to M7). Release 1.1's full route needed 112 min, and at this rate the ECO route would need most of that again, against the aim of 30 min.


Timing
------

The timing round (``eco/timing.tcl``) has not run on eco-1, since routing did not close. It was tried on release 1.1's final database (route-8) in place of the patched one, with 4 threads, to try its load order and swap rules. With the extraction read before the constraints (runs/timer-1.rst) it read sign-off's figures of signoff-8 within 0.7 ps:

::

   eco timing: after the patch, slow setup 28.5 hold 5.4, typical setup 137.8 hold 6.3, fast setup 199.7 hold 1.4 ps
   eco timing: hold round 1, 2 cells to RVT
   eco timing: hold round 1, 0 registers to RVT kept, 2 taken back
   eco timing: hold round 2, 0 cells to RVT
   eco timing: 7 hold buffers
   eco timing: 14 nets to route

Both register swaps were taken back, because the worst hold over each register's D, SI and SE pins at SS, TT and FF did not rise, and buffers then went in for the endpoints under the 3 ps target. That trial's route was stopped in its first pass to free memory. Since then the buffer round runs only where hold is below 0 ps, because its route is another pass over the whole die.

The parity path was not timed on the patched database. The plan's estimate (Result writer) stands until it is.


Sign-off
--------

Sign-off of release 1.2 did not run, since there is no routed database. ``signoff/bira.toml`` holds its configuration: ``[frozen]`` against release 1.1's final database, keeping ports, pins, pin order, outline, placement and clock tree, with the patch's cells as exceptions, and ``equiv`` and ``rtl`` against the reference synthesis and the patched RTL. The removed cells and the fill that gives way to new cells may need exceptions of their own once the check has run.

Not run or not met
------------------

- Detailed routing of the patch, and so fill, extraction, the timing round, GDS, sign-off and the release.
- The cause of the router's markers on the clock nets, which the control shows on the unchanged database.
- The buffer round and its incremental route to the end.
- A run of the whole sequence, base and ECO, on a fresh clone.

eco-2 (runs/eco-2.rst) continued from here: the cause of the router's markers on the clock nets, the patch's route to 0 markers, fill, the timing round and sign-off.
