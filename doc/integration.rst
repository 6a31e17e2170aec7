Rangiroa-BIRA integration notes
===============================

The block ``bira`` sits on the base die between the MBIST collector, which is placed beside its west edge, and the fuse programmer on the far side of the die, which its east edge faces. APB, clocks, resets and the scan ports enter on the south edge. What the ports do is specified in *Rangiroa-BIRA interface*, and this note covers what the chip around the block must provide and what it can expect. Figures come from the run named with them (see the run table in ``runs/``).

Outline and pins
----------------

The die is 150.336 x 224.640 um, with the core 2.16 um inside it on every side. The eight SRAM macros stand along the west half, side A's from the north edge and side B's from the south edge, and the east third holds the fail matrix and the search lanes. Pins sit on three edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span along the edge (um from the die's south or west corner)
   * - West
     - M4
     - ``fail_*`` (283)
     - 103.5 to 117.1, in the middle band between the A and B macros
   * - East
     - M4
     - ``fuse_*`` (34)
     - 111.5 to 113.1
   * - South
     - M5
     - ``apb_*`` (81), ``scan_*`` and ``test_mode`` (34), ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - 103.2 to 108.9, east of the macros

Within an edge the pin placer sets the order for wire length, so bus bits are interleaved and not in index order. The LEF abstract gives every pin's place, and the chip's routing should take it from there. No supply pin is on an edge: the block is fed from the bumps above it (see Power).

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz, one eighth of the stack's 8 Gb/s pin rate, and ``pclk`` at 100 MHz. They are asynchronous to each other, and the block needs no phase relation between them. In scan shift both run at 100 MHz from the tester.

The block has its own clock trees. The chip delivers each clock to its pin, and the block's insertion delay counts from there. The table gives the mean arrival at the registers that the port budgets count from, and the spread of register arrival, from the sign-off run signoff-5 (extracted parasitics of route-5):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, mean register arrival
     - 468
     - 339
     - 268
   * - ``pclk``, mean register arrival
     - 111
     - 80
     - 63
   * - ``clk``, skew at the registers
     - 71.6
     - not read
     - not read

The clock-gate groups of ``clk`` differ by 28.3 ps in mean arrival at SS, and the SRAM clock pins arrive between 37.8 ps before and 4.8 ps after the mean of the registers in their cones at SS (clock report of route-5 on its extracted parasitics, which was run at SS only). The insertion delay is that of a tree on 11,461 registers, 145 clock gates and 2,376 buffers and inverters across a 150 x 225 um die, with the tree's cells in LVT.

Each reset must stay low for at least 40 ns, which is four ``pclk`` cycles and 40 ``clk`` cycles, and may be applied alone or together with the other. A reset of one domain alone behaves at the ports as *Rangiroa-BIRA interface*, Resets, describes: after ``rst_n`` alone, ``fail_ready`` and ``fuse_valid`` are 0 until the core has its configuration again, the APB side keeps answering and reads of *core* registers complete with ``apb_pslverr`` while STATUS.CORE_RESET is 1. After ``presetn`` alone, APB reads return reset values, and the core finishes the pairs that it holds and waits for CONFIG before a new pair. The collector and the fuse programmer must follow the rules of that section after ``rst_n``: the collector sends every pair without a status word again from its first record, and the programmer discards the repair words of a pair whose status word never came.

Port timing
-----------

Every output comes from a flop, and every input goes into a flop through a few gates. The budgets below are what the chip may use outside the block, counted from the mean clock arrival at the block's registers. The block's own slack is the worst over the ports of the group at SS in ``func`` (sign-off's timing in signoff-3, on route-3; not yet read from route-5).

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Load or driver
     - Block's slack at SS
   * - ``fail_*``
     - 400 ps in and out
     - BUFx2 driver, 4 fF
     - +48.8 ps
   * - ``fuse_*``
     - 550 ps in and out
     - BUFx2 driver, 10 fF on outputs
     - +31.0 ps
   * - ``apb_*``
     - 4 ns in and out
     - BUFx2 driver, 4 fF
     - +5.38 ns
   * - Scan and test
     - 400 ps in ``func``, 4 ns in ``shift``
     - +273.7 ps in ``func``

The block is one flat level, so sign-off's timing is its flat timing, from extracted parasitics of the whole layout, and no budget is shared with another level.

Power
-----

The block is fed from the base die's power bumps on a 55 um grid, VDD and VSS in a checkerboard, twelve VDD points and eight VSS points on the M9 straps under the bumps. Its own grid runs rails on M1 and M2, straps on M5 to M7, and M8 and M9 straps as wide as the rules allow (M9 3.92 um). The static drop on the workload, with the SRAMs' typical view, was 0.94% on VDD and 1.21% on VSS in signoff-5, against the limit of 2.5% a rail, which belongs to this block alone since it is flat. The worst points are the SRAM clock buffers by the north and south edges.

.. list-table::
   :header-rows: 1

   * - Figure (signoff-5, workload at TT)
     - Value
   * - Total power
     - 56.4 mW
   * - of which the eight SRAMs (typical view, an estimate)
     - 43.8 mW
   * - of which the clock trees
     - 5.9 mW
   * - Leakage
     - 1.2 mW
   * - Current per rail (power at 0.7 V)
     - 81 mA

Scan
----

``test_mode`` must be 0 and ``scan_en`` 0 in functional use. Scan has 16 chains, chains 0 to 14 on ``clk`` and chain 15 on ``pclk``, with ``scan_in[i]`` and ``scan_out[i]`` on the south edge. Clock gates pass the clock while ``scan_en`` is 1. ASAP7's scan flop has only an inverted output, so each chain inverts at every stage, and a pattern generator must know the count of flops in each chain:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 4
     - ``clk``
     - 763
   * - 5 to 14
     - ``clk``
     - 764
   * - 15
     - ``pclk``
     - 239

Shift runs at 100 MHz with a 4 ns budget on the scan ports. In ``test_mode`` the resets go straight from the pins to the flops, so the tester holds both released while it shifts. The project's shift simulation loads and unloads every flop of every chain on the final netlist (route-5: 11,832 bits compared, no mismatch).

Hand-off views
--------------

``make views`` writes the views of the final database under ``build/views/`` and collects them with a manifest (file, size, SHA-256, commit, run) in ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``bira.gds``
     - Layout, with the SRAMs as black boxes (the kit has no layout of them)
   * - ``bira.lef``
     - Abstract: outline, pins, obstructions
   * - ``bira_slow.lib``, ``bira_typical.lib``, ``bira_fast.lib``
     - Timing models at SS, TT and FF, each written in a session with that corner alone
   * - ``bira.v``, ``bira_lvs.v``
     - Netlist for timing, and one with supplies and physical cells for LVS
   * - ``bira_rc0.spef``
     - Parasitics extracted from the final database, for the kit's one extraction corner
   * - ``bira_func.sdc``, ``bira_shift.sdc``
     - Constraints of both modes as read on the final database

The Liberty models are written without the input driver and the output loads, so a top-level timer adds its own, and they include the block's clock latency only when the top propagates its clocks. Their clock-to-output reads up to 4.1 ps earlier than flat timing (views of route-5, largest at ``fuse_valid``). ``scripts/check_views.py`` holds every view to the same ports, the LEF to the die and the pin edges above, and each model's arcs to a flat timing of the block within 5 ps. The source SDC in ``constraints/`` sources ``at_mean_arrival`` from the sign-off installation for the port budgets.

Checks skipped or waived
------------------------

The figures of these notes come from route-3 and signoff-3 unless a line says otherwise. The block was later signed off on route-5 (signoff-5: SIGNOFF PASS, 28 checks passed), whose main figures the README gives: setup +13.3 ps at SS, hold +1.0 ps at FF, clock-pin slew 40.0 ps at TT, port registers within 25.8 ps of the mean at SS, mean clk arrival 468, 339 and 268 ps at SS, TT and FF, static drop 0.94% VDD and 1.21% VSS, 56.4 mW on the workload. The notes' tables are not yet renewed from route-5. These are what sign-off and the project's checks leave out or take on a written reason, as the run signoff-3 printed them (signoff-5 printed the same, with 68,754 DRC markers in 16 stock rule classes):

- The SRAMs are the platform's fakeram macros, with one typical timing view and no layout. Timing carries 10% of derate either way on their arcs at every corner, power takes 3.0 mW for each 256x128 and 1.6 mW for each 256x64 macro from the specification, and DRC and LVS see each macro as a black box of its LEF pins. Every figure that rests on them is an estimate.
- Antennas are not judged: the kit has no antenna rules.
- DRC runs the kit's deck on 74 of the die's 368 windows, and does not judge the 15 rule classes that stock blocks break too (76,651 markers on route-3, 68,754 in 16 classes on route-5).
- The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the cells' pins, and extracts no device.
- Equivalence and the RTL check compare the design with ``scan_en`` and ``test_mode`` at 0. Shift is covered by the project's scan shift simulation, and capture with ``test_mode`` at 1 is not simulated.
- ``apb_paddr[1:0]`` and ``apb_pwdata[31:24]`` are unread, since the address is word aligned and no register field reaches bit 24.
- The clock-domain crossings are listed with their scheme (two-stage synchronizers on the request and acknowledge lines, the resets in ``func``, and words qualified by a synchronized handshake). Gray coding, pulse width and reconvergence are not judged by sign-off and rest on the testbench.
- The shift simulation has zero delay, so shift hold rests on sign-off's ``shift`` mode.
