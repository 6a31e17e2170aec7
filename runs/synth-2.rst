synth-2: register names through synthesis, and what the RTL check could not pair
==================================================================================

signoff-2 failed the rtl check on the routed database of route-2, with 2,616 registers that it could not pair, 171 whose next state differed, and 8 SRAM enables unproved:

::

   unmatched registers u_capture.ahead_stale[0]
   differs registers u_capture.cap_match[0]
   unmatched macros u_row_b1.u_macro/ce_in

The tool's help advises splitting nets and naming flops after their outputs before flop mapping, so flow/synth.tcl now runs the stock ORFS synthesis with ``splitnets`` and ``rename -wire t:*DFF*`` ahead of ``dfflibmap``. The new netlist (synth-2) has 56,734 cells against 56,726 and the same 11,707 register names as before: the stock script's ``renames -wire`` had already given every flop a public name, and ``rename -wire`` only renames private ones.

To find where the unpaired registers came from, the rtl check was run alone on the floorplan databases of both netlists, which hold every register and no layout:

.. list-table::
   :header-rows: 1

   * - Database judged
     - rtl check
     - Time
   * - floorplan of synth-2 (commit 394a6bf)
     - passes; nothing fails under the pending row
     - 651 s
   * - floorplan of the synthesis of route-2
     - passes; nothing fails under the pending row
     - not timed (run on two threads beside detailed routing)

So synthesis was not the cause. Both netlists pair register by register with the RTL, and the failures of signoff-2 came from the layout of route-2, where the restitch after the clock tree had moved a buffer that fed the capture match logic (runs/route-2.rst). The 2,616 unpaired registers and the SRAM enables were not traced one by one back to that fault. The rtl check on route-3, built with the fixed restitch, is the test of this reading.
