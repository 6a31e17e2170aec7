eco-2: release 1.2's ECO routed, timed and signed off
=====================================================

eco-2 takes eco-1's patch (runs/eco-1.rst) on release 1.1's rebuilt final database (base-1, runs/base-1.rst) through detailed routing, fill, extraction, the timing round, GDS and sign-off. It is built in the build folder of base-1 and eco-1 with ``make eco-gds`` at 12 threads for routing, in two attempts, D (scripts of commit 5543178) and E (commit 5524cce). The reference synthesis, its difference and the patch list are eco-1's, unchanged (92 cells to add, 19 to remove, 187 nets to route).

Why a new routing session flagged the unchanged database
---------------------------------------------------------

eco-1's control had routed release 1.1's final database again, with no change but its fill removed, and the router flagged 862 spacing markers, every one on a net of the clock tree. The tree builder gives the tree's nets a non-default rule (``CTS_NDR_*``, 148 rules on 314 nets in the final database), which doubles the spacing: 36 nm on M1 to M3 against the layer's own 18 nm (the kit's technology LEF, M2: ``SPACING 0.018``). The first route laid the vias at the tree's pins to the default rule, and the database marks them so (DEF of release 1.1's final database, net ``clknet_0_u_adjacency.pair_clk``):

::

   + ROUTED M3 ( 41877 121005 ) ( * 121020 )
   ...
   NEW M1 TAPER ( 41877 121005 ) VIA12
   NEW M2 TAPER ( 41877 121005 ) VIA23

The control's first marker on that net is the M2 box (41.854, 120.969) to (41.891, 120.996), between the VSS rail, whose M2 edge is at y = 120.969, and the enclosure of that tapered via, 27 nm above it. The spacing is legal to the layer's rule and illegal to the non-default one. A new routing session applies the net's rule to those tapered vias too, and it does so on every tree net where a pin sits near a rail: 430 M2 and 268 M1 markers against a rail, the rest against other nets. Sign-off's routing check passes the same database (signoff-8, signoff-base1).

Since the patch touches no tree net, ``eco/route.tcl`` lifts the rule from the 314 nets for the routing session and puts the same rule back on the same nets before the database is saved. The timing round's buffer route does the same. eco-1's attempt C had already shown that room beside the new cells was not the cause.

Attempt D: the route closes, the fill stalls
--------------------------------------------

With the rule lifted, the patch routed to 0 markers at 12 threads (``make eco-route ECO_ROUTE_CORES=12``; the stage's time and peak memory from ``/usr/bin/time``):

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Minutes
   * - 0
     - 289
     - 8.3
   * - 1
     - 19
     - 7.8
   * - 2
     - 16
     - 0.2
   * - 3
     - 0
     - 0.1

Detailed routing took 16.5 min and the stage 20.3 min (1,218 s, 29.9 GB). The first pass left the patch's own markers (M2 shorts 48, M3 36, M2 line-end keep-out 81 and so on, the same as attempt B's but for the 862 of the tree), and the second pass cleared all but 19.

The fill stage then did not end: after 12 minutes its session had placed no log line and sat in the detailed placer's filler insertion (a stack trace showed ``dbInst::create`` comparing names in the block's instance table). The patch stage had removed all 414,317 fill cells of release 1.1, and a short test showed the saved database's instance table slow to take new cells once some 75,000 were inserted: 75,000 inserts took 0.25 s on attempt D's routed database and the next 25,000 had not finished within a 300 s time-out, where release 1.1's route and final databases took 200,000 in about 1 s. The stage was stopped. So the patch stage now keeps the fill but for the cells within two rows and 2 um of each new cell's first place, where the detailed placer may put the new cell, and the fill stage fills what is left.

Attempt E: the ECO to GDS
-------------------------

``make eco-gds`` at commit 5524cce, each stage saving its database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Lines
   * - patch
     - 44 s
     - 3.0 GB
     - 92 cells added, 5 endpoints reconnected; 19 cells removed; 4,182 fill cells removed around the new cells; max displacement 1.7 um; 187 nets to route
   * - route
     - 22.5 min (1,348 s)
     - 30.8 GB
     - rule lifted from 314 nets and restored; 0 markers (below)
   * - fill
     - 71 s
     - 1.6 GB
     - 3,909 fill cells placed; extraction of 62,543 nets
   * - timing
     - 176 s
     - 3.6 GB
     - no change kept (below)
   * - GDS
     - 1.5 min
     -
     - KLayout from the final DEF

The patch's lines:

::

   eco: 92 cells added, 5 endpoints reconnected
   eco: 19 cells removed
   eco: 4182 fill cells removed around the new cells
   total displacement         41.3 u
   max displacement            1.7 u
   delta HPWL                    0 %
   eco: 187 nets to route

The route's passes (pin access of the whole design 2 min 57 s first, 38,812 groups):

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Minutes
   * - 0
     - 286
     - 8.5
   * - 1
     - 28
     - 9.4
   * - 2
     - 16
     - 0.3
   * - 3
     - 0
     - 0.2

Detailed routing took 18.5 min on 12 threads, 531,869 um of wire against release 1.1's 531,472 um. The first two passes took 8.5 and 9.4 minutes (the first passes of release 1.1's full route took 17 to 27 minutes each on 12 threads), and the last two under a minute.

The timing round on the extraction of the fill stage (``eco/timing.tcl``, extraction read before the constraints):

::

   eco timing: after the patch, slow setup 14.5 hold 5.6, typical setup 138.2 hold 6.6, fast setup 200.1 hold 1.9 ps
   eco timing: hold round 1, 2 cells to RVT
   eco timing: hold round 1, 0 registers to RVT kept, 2 taken back
   eco timing: hold round 2, 0 cells to RVT
   eco timing: final, slow setup 14.5 hold 5.6, typical setup 138.2 hold 6.6, fast setup 200.1 hold 1.9 ps

Both swaps were registers whose worst hold over D, SI and SE at SS, TT and FF did not rise, so both were taken back. Hold stayed above 0 ps, so no buffer went in and the round made no second route: the buffer round and its route are still not shown on this design. Sign-off read +14.5, +137.9 and +199.7 ps setup and +5.6, +6.6 and +1.8 ps hold at SS, TT and FF: the round's timer agreed within 0.4 ps.

Sign-off: signoff-eco2
----------------------

The first ``make signoff SIGNOFF_ARGS=--record`` (commit 5caa5d0) ended SIGNOFF FAIL with 28 checks passed and ``frozen`` failed on its configuration alone: ``placement`` listed the 19 removed cells, and the exception ``eco_*`` matched no change, since an added cell changes none of the kept items. With the removed cells named under ``except`` (commit 969139a), ``signoff run --only frozen`` passed 7 of 7, and the whole run, signoff-eco2, ended:

::

   SIGNOFF PASS bira: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on the final database in the same run: floorplan and scan targets (0 failures), SLVT 8.1% of 61,438 cells, the cell list (480,123 instances of 175 cells, all listed, and the summary of 17 stages: release 1.1's twelve, the reference synthesis and the ECO's four), the four-state reset simulation, the scan trace (11,694 scan flops on 16 chains, enable depth 6) and the scan shift (16 chains, 11,832 bits compared, 0 mismatches). runs/signoff.csv is recorded from this run.

``frozen``'s figures: 92 cells added, 19 removed, 0 resized, 0 moved, 520 nets rerouted, and ports, pins, pin order, outline, placement (but for the 19) and clock tree unchanged. ``eco/wire_diff.py`` reads the two DEF files that ``frozen`` wrote and tells the 520 apart:

::

   nets: start 62470, final 62543, added 92, removed 19
   nets whose routing statements differ: 409
     shapes differ (routed again): 102, 93 of them on the patch's list
     only the TAPER flag differs: 307
   added nets on the patch's list: 92 of 92
     routed again, not on the patch's list: _03100_, 0.8 um from the nearest new cell
     ... 8 more, each within 0.8 um of a new cell
   changed in all (added, removed, or routing differs): 520

So 194 nets have new wires (the 92 new nets, 93 existing nets whose pins changed, and 9 neighbours that the router moved within 0.8 um of a new cell), 19 went with the removed cells, and 307 nets of the clock tree keep every shape but have some segments marked TAPER where the start had none: the router wrote them back while the rule was lifted. 520 is 0.83% of the nets, and 213 of them (0.34%) changed in shape or existence.

Timing against release 1.1
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-base1 (release 1.1)
     - signoff-eco2
   * - Setup SS / TT / FF, ``func``
     - +28.5 / +137.1 / +199.5 ps
     - +14.5 / +137.9 / +199.7 ps
   * - Hold SS / TT / FF
     - +5.4 / +6.3 / +1.4 ps
     - +5.6 / +6.6 / +1.8 ps
   * - Setup SS, ``shift``
     - +781.1 ps
     - +781.1 ps
   * - Worst slew, clock-pin slew at TT
     - 273.9 ps, 37.1 ps
     - 273.9 ps, 37.1 ps
   * - Port-register skew, ``func`` SS
     - 32.8 ps
     - 32.5 ps

Setup at SS lost 14 ps. The worst path is now ``u_writer.phase_q[1]`` to ``u_writer.next_bits_q[6]``, which had +39.7 ps in signoff-base1. The patch hung two new cells of the write multiplexers, ``eco_77`` and ``eco_79``, on that register's QN net (``_04485_``), whose load rose from 3.9 to 7.1 fF. By the flow's timer on the two extractions, the SDFHx1 output slowed from 82.5 to 98.9 ps and its slew rose from 53.5 to 79.5 ps, and the path's arrival rose by 25.9 ps. The parity function needs the phase, and the aim (not negative) holds, so the timing round's +5 ps setup target made no change.

``eco/slack_moves.py`` compares every endpoint's slack in the two sign-off runs and follows each endpoint that moved by more than 3 ps back through its fan-in cone to the registers, macros and ports that launch it. Such an endpoint counts as touched by the change if its cone holds a net of the patch's list or one of the 9 neighbours rerouted, and as touched by coupling if its cone holds a net whose extracted capacitance moved by more than 0.05 fF (210 such nets, between release 1.1's and 1.2's flow extractions):

::

   func SS: max moved 267 (through a changed net 234, through coupling only 33, untouched 0) min moved 88 (through a changed net 87, through coupling only 1, untouched 0)
   func TT: max moved 210 (through a changed net 179, through coupling only 31, untouched 0) min moved 80 (through a changed net 79, through coupling only 1, untouched 0)
   func FF: max moved 176 (through a changed net 161, through coupling only 15, untouched 0) min moved 54 (through a changed net 54, through coupling only 0, untouched 0)
   shift SS: max moved 232 (through a changed net 199, through coupling only 33, untouched 0) min moved 89 (through a changed net 88, through coupling only 1, untouched 0)
   shift TT: max moved 210 (through a changed net 179, through coupling only 31, untouched 0) min moved 81 (through a changed net 80, through coupling only 1, untouched 0)
   shift FF: max moved 182 (through a changed net 167, through coupling only 15, untouched 0) min moved 55 (through a changed net 55, through coupling only 0, untouched 0)

No endpoint moved by more than 3 ps without a changed or coupled net in its cone. Apart from the worst path (25.2 ps lost), the largest moves are setup losses of 29 to 34 ps with 255 ps or more left: the APB reads behind ``apb_paddr[7]`` (5.4 ns of slack), whose cones hold nets that gained loads in the patch, and the FIFO entries and ``next_group_q`` behind ``u_writer.phase_q[0]``, whose QN net (``_04484_``) gained the same two cells. The coupled ones are ``u_merge.mat_row_cost[*]`` and ``u_merge.row_lines_q[*]`` (5.6 to 7.3 ps), behind ``_81248_``, whose load rose from 9.6 to 10.5 fF with no change to its own pins or wires.

The parity path at SS in sign-off, with its OCV: the parity trees into the FIFO entries' bits 16 and 24 have +359.8 ps (bit 16) and +392.0 ps (bit 24), and the port register to ``fuse_data[16]`` and ``fuse_data[24]`` against the 550 ps output budget +160.9 and +176.3 ps, as in release 1.1 (the port register and its output are unchanged). The plan had estimated 200 to 360 ps at the FIFO.

Power, IR drop, area
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-base1 (release 1.1)
     - signoff-eco2
   * - Static IR drop VDD / VSS
     - 1.115% / 1.239%
     - 1.115% / 1.239%
   * - Power at TT, workload
     - 55.38 mW
     - 55.38 mW (macros 43.76, clock 4.91, sequential 5.86, combinational 0.85, leakage 1.16)
   * - Cell area, utilization
     - 9,509.3 um², 60.5%
     - 9,518.3 um², 60.6%
   * - Reference synthesis (``files.synth``): cells, and logic cells without buffers and ties
     - 56,726, 52,487
     - 57,687, 53,173
   * - Wire
     - 531,472 um
     - 531,869 um

Not done here
-------------

- A whole run on a fresh clone (base, ECO and sign-off in one ``make signoff``); eco-2 reused base-1's build folder.
- The buffer round and its route, which had no hold miss to mend here; a trial on a copy of this database, eco-3 (runs/eco-3.rst), routed five buffers to 0 markers.
- The 307 tree nets whose segments the router marked TAPER: their shapes are unchanged, but a later route of the tree would read those segments to the default rule.
