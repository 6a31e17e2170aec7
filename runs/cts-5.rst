cts-5 to cts-10: balancing the clock tree across the clock gates
==================================================================

All six runs start from the placed database of place-3 (RTL of commit 2eb96c6) and run the tree and the repair after it, so that only flow/tree.tcl differs. Figures are from the flow's timer at SS with placement estimates and clock wires on M5. The clock report (``scripts/clock_report.py``) gives arrival midway between early and late, and the tree stage's own lines give the late arrival, which reads about 12 ps higher.

Cause
-----

The clock report on cts-4 showed where the hold buffers went and why:

::

   Clock-gate groups of clk: 146, means 416.6 to 494.7 ps, spread 78.1 ps
   u_capture.u_pipe_gate   2243 regs  mean 418.6  gate CLK 259  below 198
   Hold buffers on 6_grt: 5,687 in 2,980 chains
     SRAM pins 2,832, register D pins 1,798, scan inputs 908, several types 149

The tree builder puts each clock gate into the trunk at a depth taken from its own estimate of the gated subtree. The large gated groups (capture pipeline, merge counters, adjacency stores) came out 17 to 30 ps early and the small ones (fail matrix rows, merge table gates, capture entries) up to 40 ps late. The row SRAMs' clock pins, hung beside the nearest free leaf, arrived 89 to 92 ps after the registers in their fan-in and fan-out cones, and their inputs need 50 ps of hold, so half the hold buffers sat on SRAM pins.

Fix
---

After the tree, flow/tree.tcl now measures each unit (a clock gate with everything behind it, or a free leaf buffer) and brings it to a target near the top of the register arrivals. An early unit gets BUFx2 buffers ahead of its clock input, and a late one gets faster cells (a clock gate becomes ICGx2 in LVT, and its leaf buffers or a late leaf buffer itself SLVT). The target is fixed from the first measurement and each round works on a legal placement.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 40 14 14 12

   * - Run
     - Tree stage
     - Group spread (ps)
     - clk skew (ps)
     - Hold buffers
   * - cts-4
     - tree builder alone (commit b3a5776)
     - 78.1
     - 96.7
     - 5,422
   * - cts-5
     - delay only, target at the median, late units raised one level up the trunk
     - 95.5
     - 163.7
     - not repaired, stopped
   * - cts-6
     - delay only, target at the 90th percentile
     - 39.2
     - 58.1
     - 4,832
   * - cts-7
     - as cts-6, late units on faster cells, each SRAM's buffer beside its pin fed from the free-tree net whose predicted arrival puts the pin 30 ps ahead
     - not measured
     - not measured
     - 5,991
   * - cts-8
     - as cts-7, each SRAM's buffer beside the feeding net's driver, six feeds tried for each
     - not measured
     - not measured
     - not repaired
   * - cts-9
     - late units on faster cells, SRAMs beside the nearest leaf again, target at the 90th (and 98th) percentile
     - 45.8 (98th)
     - 64.8 (98th)
     - 4,980 (90th), 4,462 (98th)
   * - cts-10
     - as cts-9 at the 98th percentile, each round on a legal placement
     - 20.3
     - 39.1
     - 4,216

The figures of cts-5 and cts-6 are late arrivals from their own tree databases, and those of cts-4, cts-9 and cts-10 come from the clock report after repair. cts-5 made the late units later still: a unit that takes its clock one level up the trunk gains the longer wire and loads the upper net. In cts-7 the SRAM pins came out between 444 and 585 ps against an aim of 477 ps, since the wire from a far feeding net dominates, and the hold buffers rose. cts-8 drove that wire from a buffer at the feeding net's driver instead; the pins then came 42 to 85 ps after their aim in the best of six tries each, so it was not repaired. In cts-9 the stage's last legalization moved the capture pipeline's arrival by 25 ps after the balance had measured it:

::

   probe after_loop: pipe unit 515.9 ps, ICG CLK 281.3 ps
   probe after_dpl:  pipe unit 490.2 ps, ICG CLK 276.3 ps

so cts-10 legalizes at the start of every round. Its tree stage converged in five rounds with 736 balance buffers:

::

   tree: balance round 1, target 520.8 ps, register arrival 428.6 to 529.3 ps, unit means 445.3 to 528.6 ps, 666 buffers to add, 77 late units
   tree: balance round 5, target 520.8 ps, register arrival 507.2 to 548.5 ps, unit means 512.9 to 533.1 ps, 0 buffers to add, 0 late units

Its clock report after repair:

::

   clk  11461 registers  min 474.0  mean 489.9  max 513.1  skew 39.1
   Clock-gate groups of clk: 146, means 480.9 to 501.2 ps, spread 20.3 ps
   SRAM clock pins against their cone registers: -13.2 to +16.1 ps
   Hold buffers: 4216 in 2526 chains
     register D pin 1737, scan input SI 997, SRAM pin 1405, several types 77

A leaf-level pass was tried after cts-10 on the netlist of the route-3 build (tree stage only): after the gate rounds, every leaf buffer, gated or free, was brought to the same target. One of its swaps made a unit 45 ps later, and the register arrival rose to 593.6 ps, so it was not kept.

Open
----

The group spread is at the 20 ps aim and the skew under 50 ps, but the hold buffers fell by 22%, not by half. What is left comes from the 10 ps hold margin of the repair on top of the 8 ps hold uncertainty, on register-to-register and shift paths, and from the SRAMs' 50 ps hold requirement, since the row SRAMs are still clocked 12 to 16 ps after their registers. The SRAM pins were not moved earlier than that: the two tries (cts-7 and cts-8) made them later.
