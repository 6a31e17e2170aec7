ir-1: wider M8 and M9 straps for the bump feed
==============================================

signoff-2 read a static drop of 3.01% on VDD and 2.99% on VSS against the limit of 2.5%, with the grid fed only at the 55 um bump points on M9. Sign-off holds each point at its rail's voltage over a square as wide as the M9 strap under it, which was 1.6 um. Three quarters of the drop came from the current spreading out of those small squares along the thin straps.

Where the drop was
------------------

The same database, power, resistances and feed points as sign-off's ir check were loaded into an OpenROAD session of the project's own, which was first checked to give signoff-2's figures (21.06 mV on VDD, 20.92 mV on VSS). The layers from M9 down to a given level were then made ideal, one group at a time, and the worst drop that was left was read. The difference between two steps is the part of the drop that the group carries. The worst node can move from one step to the next, so the parts belong to the worst drop at each step and not to a single fixed path.

.. list-table:: Part of the worst drop carried by each group of layers (mV)
   :header-rows: 1

   * - Layers
     - VDD signoff-2 grid
     - VDD ir-1 grid
     - VSS signoff-2 grid
     - VSS ir-1 grid
   * - M9 straps and feed squares
     - 16.02
     - 2.85
     - 14.48
     - 3.46
   * - V8
     - 0.12
     - 0.04
     - 0.31
     - 0.09
   * - M8 straps
     - 1.46
     - 0.55
     - 2.93
     - 1.29
   * - M7, V7, V6
     - 0.51
     - 0.15
     - 0.19
     - 0.11
   * - M6, V5
     - 0.08
     - 0.08
     - 0.15
     - 0.15
   * - Stacks from M5 to M2 (M5, V4, M4, V3, M3, V2)
     - 0.76
     - 0.76
     - 0.70
     - 0.70
   * - Rails (M2, V1, M1)
     - 2.11
     - 2.11
     - 2.16
     - 2.16
   * - Worst drop
     - 21.06
     - 6.54
     - 20.92
     - 7.96

Fix
---

M8 and M9 carry no signals, so only they were changed. Every M9 strap is now 3.92 um wide, just under the 4 um limit of the deck's M9.W.5, at the old 10.8 um pitch with 1.48 um between the two nets. The offset of 0.9 um puts each VDD and VSS bump point of the sign-off set on a strap of its own net, so each bump now feeds a 3.92 um square. M8 straps are 1.7 um wide at a 5.4 um pitch, twice as dense as before, and keep the 1 um spacing that wide metal needs. The via arrays between M8 and M9 keep their 0.114 um cut pitch. The rails, the stacks and the M5 to M7 straps are unchanged, because together they carry under 3 mV and signals route on M5 to M7.

The judged database holds the cells, clock tree and hold buffers of route-2's final database (``build/flow/6_final.odb``). Its VDD and VSS special wires and pins were removed and the grid was built again by ``flow/pdn.tcl``, and sign-off ran with ``--only ir`` and ``--only grid`` on that folder. Both drops now pass, and the check fails only on its pending row. The signal wiring stayed as routed, so only the supply nets of this database were judged. The same rebuild with the old ``flow/pdn.tcl`` gave 3.01% and 2.99% in that session, like signoff-2. The pdn stage on ``3_scan.odb`` builds the same M7 to M9 shapes as the judged database.

::

   FAIL  ir           2 of 3 items passed, 604 s
           fail pending/*: nothing fails under the pending row bira:ir: remove the row
   PASS  grid         7 of 7 items passed, 114 s

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - ir-1
   * - Drop on VDD
     - 3.01% (21.1 mV at ``clkbuf_sram_u_row_b1_u_macro``, 33.37, 2.97 um)
     - 0.93% (6.54 mV at ``clkbuf_sram_u_row_a1_u_macro``, 33.37, 222.21 um)
   * - Drop on VSS
     - 2.99% (20.9 mV at ``clkbuf_sram_u_row_a0_u_macro``, 20.41, 221.94 um)
     - 1.14% (7.96 mV at ``clkbuf_sram_u_row_b1_u_macro``, 33.37, 2.70 um)
   * - Largest segment current, VDD / VSS (mA)
     - 9.14 / 6.97
     - 3.34 / 4.88
   * - V7 / V8 cuts on the grid
     - 84,378 / 112,504
     - 174,636 / 568,200

The worst points are still in the channels between the first two macros of each side, at the die's north and south edges, which lie farthest from the bump rows. An M8 grid at a 5.0 um pitch, with a strap of the right net under every bump point, read 0.94% and 1.16% in that session and was not kept.

The pdn stage took 6.8 s and 384 MB on 4 threads. The sign-off ir run took about 10 minutes on 3 cores, half of it for the workload's power.

Not checked
-----------

The kit's deck rules for M6 to M9 and V5 to V8 were run on a stream of the grid alone, made from the pdn stage's database. They found only ``V6.M7.AUX.2`` (32,144) and ``V7.M8.AUX.2`` (174,636, 84,378 on the old grid), which are stock markers, and nothing on M8 or M9 width or spacing or on V8. The whole drc, lvs and routing checks needed the design placed and routed again on the new grid.

route-3 was built on this grid from synthesis on, and signoff-3 judged it: ir passed with 0.92% on VDD (6.47 mV at ``clkbuf_sram_u_row_a1_u_macro``) and 1.13% on VSS (7.88 mV at ``clkbuf_sram_u_row_b1_u_macro``), and grid, routing, drc and lvs passed too. The ir row is off the pending list.
