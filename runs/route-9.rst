route-9: release 1.3, a new layout of the mended RTL
=====================================================

Release 1.3 is a new layout rather than a third ECO. The mends of the reset crossings (runs/crossings-1.rst) change registers of the core link, the register block and the capture's ready, and the SRAM check derate changes what every stage repairs against. Release 1.2's database was not at hand either: its build folder did not survive, and rebuilding it takes release 1.1's whole flow first. So ``rtl/`` and ``tb/`` now hold release 1.2's design (``eco/rtl.patch`` and ``eco/tb.patch`` applied) with the mends, and ``make signoff`` builds from them with release 1.1's flow. ``eco/`` stays as the record of release 1.2's ECO, which runs at commit 4fa4a3f.

Command lines, in a fresh clone with an empty build folder, 8 threads a stage and 12 for the detailed router and the ECO stage:

::

   make gds                                      # at 805160a: synthesis to the ECO stage
   make gds                                      # at d24c49f: ECO stage with its buffer round, stopped at its route
   make gds                                      # at 50c7398: ECO stage with the net split, and GDS
   make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12   # at 50c7398: signoff-9 and the project's own checks
   make views RUN=route-9                        # hand-off folder
   make picture PICTURE_TITLE="bira release 1.3 (route-9), final database"
   make cells-summary CELLS_SUMMARY=runs/cells-1.3.rst

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow's timer, SS and FF)
   * - synthesis
     - 135 s
     - 57,584 cells, 17,684 um² (release 1.2's reference synthesis: 57,687), SLVT 17.2%
   * - global and detailed placement
     - 419 s and 256 s
     - 62,265 instances, 59.4%; setup +5.7 ps, hold at FF -19.8 ps before the tree
   * - clock tree and repair
     - 280 s and 271 s
     - 239 balance buffers (register arrival 326.5 to 377.0 ps, target 351.5 ps, placement estimates); 3,941 hold buffers; setup +22.5 ps, hold +16.5 / +10.0 ps; 60.8%
   * - global routing and repair
     - 341 s
     - 0 overflow, 646,100 um; 419 more hold buffers; setup +13.5 ps, hold +14.7 / +8.8 ps; 60.9%
   * - detailed routing
     - 102 min (98.4 min routing), 30.9 GB
     - 0 markers; passes 23,811, 4,245, 3,071, 109, 6 and then a tail of 5 to 0; 531,810 um of wire, 716,634 vias
   * - fill
     - 56 s
     - 
   * - ECO stage (commit 50c7398)
     - 26 min, 31.0 GB
     - see below
   * - GDS
     - about 30 s
     - 

The detailed router took 102 minutes on 12 threads, against 112 for route-8 and 127 for base-1.

ECO stage
---------

The first ECO stage (at commit 805160a, the flow of release 1.1) read hold -16.7 ps at FF after extraction, against +8.8 ps after global routing, and its threshold swaps left -14.5 ps. The misses were port input paths into the capture pipeline, as in release 1.1 but deeper. A timing session of the final database with sign-off's order (``constraints/func.sdc``, FF):

::

   u_capture.cap_row_hi[98]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  225.4  209.9  -15.5 (VIOLATED)
   u_capture.cap_slot_word[34]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  250.7  241.7   -8.9 (VIOLATED)
   u_capture.s1_group_fails[3][0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  243.8  235.4   -8.4 (VIOLATED)
   u_capture.b_mask[144]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  260.8  252.5   -8.3 (VIOLATED)

The worst runs from ``scan_in[2]`` through its BUFx2 input buffer to a scan input, and the flow's timer summed -88.5 ps over the failing endpoints at FF. The flow's ECO stage had a buffer round, but it was held back to -20 ps since route-3, when its incremental route did not close. eco-2 traced that to the clock tree's non-default rule, which a new routing session applies to the tree's tapered pin vias. So the stage now lifts the rule for its route and puts it back (as release 1.2's ECO did), puts buffers in wherever the swaps leave hold below +3 ps, and reads the SDC after the SPEF (timer-1).

A partial sign-off of that database (``--only crossings,structure,sdc,constrained,exceptions,clocks,electrical,equiv`` on a copy of its files) found two more faults while the stage was rewritten:

- crossings: one unlisted crossing, ``u_regs.status_ask`` to ``u_link.u_sync_status_ask.meta_q``. The ask is now a register of its own, where it was ``!counters_valid_q``, so the synchroniser list in ``signoff/bira.toml`` names it instead. With that list the check passed (10 of 10) on the same database.
- electrical: slew over the 320 ps limit at 19 pins at SS and 30 at FF, worst 345 ps at FF, all on ``net5261``, a BUFx10 that drives 117 reset gates of the merge counters over about 100 um of wire. Sign-off's timer reads the SDC before its own extraction, and then puts 115 ps of wire delay before the far loads. The same session with the extraction read first shows no slew miss, so the flow's timer, which reads it first, did not see it. The stage now splits every buffered signal net of more than 100 loads between its buffer and a copy on the same input, placed at the centroid of the loads beyond their median. Three nets qualify (118, 117 and 103 loads), and no path gets a longer stage.

structure, equiv, sdc, constrained, exceptions and clocks passed on that database.

The stage at commit 50c7398:

::

   eco: before, setup 12.7 ps, hold -16.0 ps
   eco: round 1, 103 cells swapped to RVT
   eco: round 1, 29 capturing registers to RVT kept, 39 taken back
   eco: after swaps, setup 12.7 ps, hold -13.9 ps
   eco: 3 buffered nets of more than 100 loads
   eco: net5261 (117 loads) split, 59 loads to slew_split_1
   eco: net5267 (103 loads) split, 51 loads to slew_split_2
   eco: net5264 (118 loads) split, 59 loads to slew_split_3
   eco: 70 buffers added, 142 nets to route
   eco: non-default rule lifted from 313 nets for routing
   eco: non-default rule restored on 313 nets
   eco: final, setup 12.9 ps, hold 2.6 ps

Its detailed route took the 142 nets to 0 markers in six passes (1,029, 124, 90, 2, 2, 0). The stage took 26 minutes on 12 threads.

signoff-9
---------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` at commit 50c7398, in the clone's build folder (no stage reran):

::

   check_floorplan: PASS build/flow/6_final.odb at final: 0 failures
   slvt_share: PASS ...: SLVT 11.1% of 62809 cells (limit 35%), L=17231 R=38600 SL=6978
   check_cells: PASS ...: 477860 instances of 169 cells, all listed
   SCAN TRACE PASS
   shift: 16 chains, 763 to 764 flops on clk and 241 on pclk, 1536 cycles on clk and 490 on pclk, 11833 bits compared, 0 mismatches
   SCAN SHIFT PASS
   cell_summary: PASS 12 stages, all cells listed
   PASS  slack        36 of 36 items passed, 357 s
   PASS  electrical   13 of 13 items passed, 355 s
   PASS  crossings    10 of 10 items passed, 123 s
   PASS  gatesim      24 of 24 items passed, 1209 s
   PASS  mutants      2 of 2 items passed, 1304 s
   SIGNOFF PASS bira: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The four-state reset simulation passed too (the make target prints only failures). ``lock`` did not apply because the clone has no lock folder beside it, ``frozen`` because a new layout freezes nothing, and ``record`` because the run wrote runs/signoff.csv. Main figures against release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9 (route-9)
     - signoff-eco2 (release 1.2)
   * - Setup at SS (worst path)
     - +12.9 ps (``u_merge.fill_row_q[1]`` to ``u_col_a.u_macro/addr_in[6]``)
     - +14.5 ps
   * - Hold at SS / TT / FF
     - +2.2 / +6.0 / +1.9 ps (FF: ``fail_mask[120]`` to ``u_capture.b_mask[120]``)
     - +5.6 / +6.6 / +1.8 ps
   * - SRAM macro inputs, worst setup SS / hold FF (port-slack reading)
     - +12.9 / +6.2 ps, with the 10% check derate
     - not read; checks without derate
   * - Worst slew, clock-pin slew at TT
     - 297.0 ps (limit 320), 45.4 ps (limit 60)
     - 273.9 ps, 37.1 ps
   * - ``func`` port-register skew at SS (``clk``)
     - 45.7 ps (limit 50)
     - 32.5 ps
   * - ``clk`` mean insertion, skew, group spread at SS (clock report)
     - 304.8, 69.1, 29.8 ps
     - 312, 65.1, 24.4 ps
   * - Static IR drop VDD / VSS
     - 1.12% / 1.31%
     - 1.11% / 1.24%
   * - Power on the workload at TT
     - 55.46 mW
     - 55.38 mW
   * - Wire, cell area, synthesized cells
     - 533,300 um, 9,626 um², 57,576
     - 531,869 um, 9,518 um², 57,687
   * - Mutants, coverage
     - 29 of 30 and 19 of 20; 99.6% lines, 99.0% branches
     - 29 of 30 and 19 of 20; 99.6%, 99.0%

Not checked: the release run is recorded in runs/release-1.3.rst. The hold buffer count was read from the stages' repair lines (3,941, 419 and 67), not from a count of the final netlist by type.
