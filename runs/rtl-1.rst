rtl-1: why the rtl check fails on the scan netlist
===================================================

signoff-3 failed the rtl check on route-3's final netlist (2,609 registers unpaired, 141 whose next state differs, 8 SRAM enable inputs that differ and 4 undecided), while its equiv check proved the same netlist equal to the synthesized one. To find the stage that brings the failure in, the rtl check was run alone on route-3's databases of every stage, and then on copies of the scan-insertion database with the scan pins rewired. Each run was

::

   signoff run signoff/bira.toml --only rtl -D flow=FOLDER --out OUT -j 1

where FOLDER held the synthesized netlist of route-3, its GDS and, as ``6_final.odb``, the database judged. The pending list then held the rtl row, so a database that passes shows as ``nothing fails under the pending row bira:rtl``.

.. list-table::
   :header-rows: 1

   * - Database judged
     - rtl check
     - Time
   * - floorplan (before scan insertion)
     - passes
     - 376 s
   * - scan insertion: every flop a mux-scan flop, SE on scan_en, SI open
     - fails: 1,773 of 11,121 next states differ; 728 registers of the RTL and 710 of the netlist without partner; 8 SRAM enables differ
     - 336 s
   * - placement (chains stitched)
     - fails: 1,868 of 11,110 differ; 744 and 738 without partner
     - 333 s
   * - repair after the tree
     - fails: 2,750 of 11,141 differ; 704 and 674 without partner
     - 323 s
   * - final (signoff-3)
     - fails: 2,750 of 11,141 differ; 704 and 674 without partner
     - 1,272 s
   * - scan insertion, SE of every scan flop on a TIELO cell, SI open
     - fails as scan insertion
     - 328 s
   * - scan insertion, SI of every scan flop on a TIELO cell, SE on scan_en
     - passes
     - 484 s
   * - scan insertion, SI of every scan flop joined to its own D
     - passes
     - 373 s
   * - final, SI of every scan flop joined to its own D
     - passes
     - 477 s

The rewired copies were made by a short OpenROAD script on copies of the databases under the build folder; none of them is a flow product.

Cause
-----

ASAP7's mux-scan flop SDFHx1 holds ``IQN`` with next state ``(!D * !SE) + (!D * !SI) + (SE * !SI)``, and its output QN is ``IQN``. With SE at 0 this is ``!D`` whatever SI carries, and the rtl check compares with ``scan_en = 0`` and ``test_mode = 0`` held (its note: "compared only with scan_en = 0, test_mode = 0"). Yet its verdict follows SI alone:

- With SE tied low by a cell, the scan-insertion database still fails, so neither the hold nor a constant is applied where the failure arises.
- With SI tied low by a cell, or joined to the flop's own D, the same databases pass, the final one included. The tree, the repairs, routing, fill and the ECO therefore leave the function alone; what fails is the scan wiring that the comparison should take out.
- An open SI, which the tool's help says reads 0, fails where an SI tied to 0 passes.

Once the chains join each register's QN to the next one's SI, every register's cone holds its chain neighbour, and the comparison pairs some 700 registers wrongly or not at all; the next states of their fan-out then differ, the SRAM enables among them. The equiv check, which pairs the final netlist with the synthesized one by name, is not affected.

This is the sign-off tool's comparison, not the design or the flow, so the rtl row of the pending list now starts with ``tool:``. The scan insertion stays as the plan has it: the rewired copies only show where the verdict comes from.

What stands in
--------------

- signoff's own equiv check proves the final netlist equal to the synthesized one with ``scan_en`` and ``test_mode`` at 0, and its rtl check passes on the floorplan database, whose netlist is the synthesized one with the floorplan's tie cells.
- The project's scan check (``scripts/scan_shift.sh``, run by ``make signoff`` and in CI at global placement) now also traces every scan flop's SE pin back through buffers and inverters: each must come from the ``scan_en`` port with an even number of inversions, so that with ``scan_en`` at 0 every scan flop takes D. On route-3's final netlist all 11,694 scan flops and all 145 clock gates take their enable from ``scan_en`` (the longest path 75 buffers and inverters). Its self-test ties one flop's SE high and feeds another through an extra inverter, and the trace fails each for that flop alone.

On route-5
----------

route-5 was built later from a fresh clone with another placement, so its chains join other neighbours. signoff-5's rtl check on its final netlist passed in full: 11,721 of 11,721 registers' next states, 68 of 68 outputs and 984 of 984 macro inputs proved equal to the RTL (1,047 s). The pending row was therefore taken out. The dependence of the comparison on the scan inputs' wiring, seen on route-3, is still a weakness of the check: a later placement may bring the failure back, and the record above is how to tell it from a fault of the design.
