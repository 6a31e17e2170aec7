crossings-1: reset faults of the clock-domain handshakes, and the SRAM check derate
===================================================================================

Release 1.2 showed three faults at the ports after a reset of one domain. All three came from the two handshakes between ``pclk`` and ``clk``: a transfer launched while the receiving side was in reset, or in flight when its reset started, was used after that reset as if it answered the request made after it, or its effect reached the fail link one cycle late.

Faults and causes
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Seen at the ports
     - Cause in release 1.2
     - Mend (commits e664ba3, 805160a)
   * - After ``rst_n`` alone, a CONFIG or LIMIT write made during the pulse was not used by the first pair. Example: SR 4, SC 3, CONFIG written to 0 30 ns into a 44 ns pulse; pair 0x9642 was repaired with the old spares (0x010A9642 ... 0x81109642) instead of code 1 (0x88019642).
     - ``bira_core_link`` raised ``config_need`` during its reset, and ``bira_apb_regs`` launched a transfer with the register values of that moment. The core's request synchronizer was held in reset, so the core took that transfer two edges after its reset and set ``config_valid``. A transfer in flight when a second ``rst_n`` pulse came was taken the same way.
     - The core's request synchronizer runs through the reset. At the first edge after it, a request that is up is acknowledged unread, and the core raises ``config_need`` and takes transfers only once that request has fallen. ``config_need`` is 0 during the reset. STATUS.LOADED reads 0 while the core asks, and clears when the register block sees the core in reset.
   * - After ``presetn`` alone, a first record offered 32 to 39 ns after the release was taken in the cycle after the reset values reached the core and analyzed with SR = SC = 0 (0x88003BB1 alone).
     - ``bira_capture`` registered ``ready_q`` from the previous cycle's ``config_valid``. The core link cleared ``config_valid`` and loaded the fields at the same edge, so ``ready_q`` stayed 1 for one more cycle.
     - ``ready_q`` drops for one cycle whenever the core link takes a configuration (``config_held``), so no first record meets fields that came with CONFIGURED clear. The first version used the transferred CONFIGURED bit itself, a ``pclk`` register, and was replaced before any layout run.
   * - After ``presetn``, STATUS.CORE_RESET cleared while LAST still held the pair before the latest (0x80018982 where 0x80008983 was taken 8 ns before the release).
     - ``status_ask`` was ``!counters_valid_q``, 1 through the register block's reset, so the core launched a counters transfer during the reset, and a status word taken then launched one too. After the reset that transfer set ``counters_valid_q`` while the later one waited.
     - The register block's request synchronizer runs through ``presetn``. A request up at the first edge after it is acknowledged unread, and ``status_ask`` (now a register) rises only after it has fallen. CORE_RESET clears only on counters launched after the register block's reset ended.

The mend makes CORE_RESET clear later after ``presetn`` when a counters request is up at the release, as after power-up: the bench prints pclk edge 10 at the latest for the last read with ``apb_pslverr`` (12 for the first without), where *Rangiroa-BIRA interface* said the seventh edge. The specification now gives the tenth edge as the bound (Registers). The bench prints these figures but does not hold them to the bound, and neither does any other test.

Tests
-----

The bench's ``reset_core`` and ``reset_apb`` runs end with three sweeps written from the specification (the bench allows at most 12 runs, so they are folded into the existing reset runs):

- CONFIG and LIMIT written at each point of a 40 ns ``rst_n`` pulse, 1 to 39 ns in, and in a second pulse 1 to 49 ns after the first rises, which cuts the transfer that answers the first, with a pair offered as ``rst_n`` rises and judged against the written values (64 steps).
- A first record offered in each clk cycle from 10 ns before ``presetn`` rises to 70 ns after, judged against the held values or, after CONFIG is written again, the new ones (81 steps), and a check that ``fail_ready`` stays 0 outside a pair once STATUS has shown no valid configuration.
- A status word taken at each clk edge from 20 ns before ``presetn`` rises to 44 ns after, and six during a 19 us ``presetn``, with LAST and PAIRS read back to back as CORE_RESET clears (65 steps and the long pulse).

Each was run on release 1.2's RTL and on the mended RTL (``scripts/run_bench.sh reset_core reset_apb``):

::

   release 1.2 RTL
   reset_core        4.5 s  BENCH FAIL 25 errors, stopped; first: pair 9617 (number 92) has wrong fuse words; expected:
   reset_apb         6.9 s  BENCH FAIL 25 errors, stopped; first: pair 3b30 (number 164) has wrong fuse words; expected:
   ERROR at 264164.998 ns: LAST reads 8001890a at pclk edge 7 after presetn rose (read 1 without apb_pslverr), but the latest pair gives 8801890b, taken before the register block left reset

   mended RTL
   reset_core        4.6 s  BENCH PASS
   reset_apb         8.3 s  BENCH PASS

Run alone on release 1.2's RTL, the second-pulse steps of the first sweep fail for gaps of 1 to 9 ns whatever the write point, and the long ``presetn`` fails with LAST 0x81280105 where 0x8801C905 was the latest. The ``fail_ready`` check was seen to fail on a copy of the RTL with the configuration term taken out of ``ready_q``. It cannot reach the single faulty cycle of release 1.2, because LOADED shows two ``pclk`` edges after the values arrive, so the record sweep is what catches that fault. The whole bench (12 runs) passes on the mended RTL, and so does the four-state reset simulation.

SRAM check derate
-----------------

The constraints derated the fakeram macros by ``set_timing_derate -cell_delay`` only, which in OpenSTA scales delay arcs and leaves timing checks alone. On a netlist of one ``fakeram_256x128`` in sta, the library setup and hold times of ``ce_in`` read 50.0 ps with no derate and with the two ``-cell_delay`` lines, and 55.0 ps once ``-early -cell_check 1.10`` and ``-late -cell_check 1.10`` were added (``-late`` moves setup, ``-early`` moves hold). Both lines are now in the clock constraints, which every flow stage and both sign-off modes read, so the new layout is repaired and signed off with them. The worst macro-input setup and hold slack in both modes at every corner is in the layout's run record.
