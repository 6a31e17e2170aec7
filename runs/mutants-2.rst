mutants-4: mutant check
=======================

mutants-3 had passed with 27 of 30 mutants caught over all modules and 16 of 20 in control logic. The seven survivors were, in the tool's words:

::

   survivor 3 (all): rtl/bira_search.sv:292: bit 1 of 'rows_q - 6'(group * GROUP)' stuck at 1 in '(GROUP + 1)'(1) << (rows_q - 6'(group * GROUP))', in the logic of u_search.root_context (Yosys's $shl, pin B, bit 1 of 6)
   survivor 4 (all): rtl/bira_lane.sv:110: u_search.g_lane[2].u_lane.choice_q[0] stuck at 0 in 'choice_q[bit_index] & line_cost[bit_index]', in the logic of u_search.g_lane[2].u_lane.row_sum
   survivor 25 (all): rtl/bira_search.sv:592: bit 4 of the value after 'if (rst) begin' inverted, in the logic of u_search.idle_q (Yosys's $mux, pin Y, bit 4 of 8)
   survivor 91 (control): rtl/bira_search.sv:411: bit 2 of 'cycles_q[8 * part +: 8] + 8'd1' stuck at 0 in 'cycles_q[8 * part +: 8] <= cycles_q[8 * part +: 8] + 8'd1;', in the logic of u_search.cycles_q (Yosys's $mux, pin B, bit 2 of 8)
   survivor 95 (control): rtl/bira_core_link.sv:106: u_link.status_pending_q inverted
   survivor 97 (control): rtl/bira_search.sv:605: bit 0 of 'metric_q[phase_q] <= metric_now' stuck at 0 as the condition of 'metric_q[phase_q] <= metric_now', in the logic of u_search.metric_q (Yosys's $bwmux, pin S, bit 1 of 32)
   survivor 105 (control): rtl/bira_search.sv:310: u_search.issue stuck at 1

Cause
-----

Each one was traced in the tool's mutated netlist. Five of them change what software reads, and only in SEARCH_CYCLES, SEARCH_CANDIDATES or the time at which the core registers change, none of which the bench held to an exact value.

- 3 sets the root width of a matrix with exactly 16 row lines to 8 instead of 2, so the root also tries the missing rows 16 and 17 and their subtrees. The cost is always higher than without them, so the repair is unchanged.
- 25 inverts bit 4 of the next value of ``idle_q`` in every cycle, not only its reset value as mutants-3 read it. Context 4's idle bit then toggles, and the search ends a few cycles early or late with the same candidates.
- 97 never writes bit 1 of context 0's work metric, so other contexts donate work that context 0 should have given. Only the time of the search changes.
- 105 keeps ``issue`` high outside the search, so the final evaluation of the winning row set is counted as one more candidate.
- 95 resends the counters in a loop, so a status word's pair waits for the handshake in flight and reaches the registers up to about six ``pclk`` edges later than the third or fourth edge after the word is taken.

4 and 91 change nothing that a short run can see (see Survivors below).

Fix
---

A cycle model of the search was added to the model (``model/search_cycles.py``). It steps the eight contexts, the lanes and the best register in the order of the search loop in the plan (Search), and gives each pair's exact SEARCH_CYCLES and SEARCH_CANDIDATES. Before the bench used it, it matched the frozen RTL on every pair of the eight cases, read from a trace run. Because it follows the RTL's stage layout, it is a second implementation of the schedule. It holds the counters where they are, but it cannot show that the schedule is a good one.

The reference model now also gives bounds on SEARCH_CANDIDATES that follow from the plan alone. The tree decides three rows a level from the group of the highest row line down, and a node is cut only for row cost, partial column cost, or a bound above the best cost. The best cost never falls below the optimum, so cutting every node whose bound is above the optimum gives the fewest candidates, and cutting none of them gives the most. Without a cover, or with no such node, both are one number. This holds for 234 of the 283 searches in the vectors. The cycle model's count lies within the bounds on every pair where they could be computed.

The vector files carry both figures as a new entry after each searched pair's words. The bench compares them whenever the search follows one that ran to its end, because the RTL clears neither a search stopped by its limit nor the ring at a core reset, and the contexts only drain while no search runs. No search was seen to take up such left-over work in the runs, and the bench does not rely on that. The first search after power-up, a limit stop or a core reset is left out, which is 36 of 368 searches over the twelve runs. unrepairable also gained a pair of 16 single fails (SR 3, SC 7, code 3), whose tree gives exactly 1,610 candidates.

For 95, the bench now times the register copies. When no other status word was taken and no reset pin changed in the 300 ns before, every read of PAIRS sampled at the sixth ``pclk`` edge after the status word, or later, must show the new pair. In the RTL the request rises three ``clk`` edges after the transfer, and the register block captures it at the third ``pclk`` edge after that, which is edge 3 or 4 counted from the transfer. The fifth edge leaves one edge for a request that changes close to a ``pclk`` edge. A probe build with the bound at the fourth edge also passed all twelve runs. It was not kept. The interface does not yet state this bound (Registers). It needs the sentence "When no other status word was taken and no reset pin changed in the 300 ns before, the *core* registers show a status word's pair from the fifth ``pclk`` edge after the word is taken", and until then this check runs ahead of the specification.

Each new check was seen to fail. The mutants below failed it. ``tests/cases/smoke_miscounted.hex`` is the smoke case with the second search's bounds raised by one and the last search given one cycle more, and ``+test=smoke +case=smoke_miscounted`` fails on both:

::

   ERROR at 6355.482 ns: pair 0103 (number 3, code 0, LIMIT 0): SEARCH_CANDIDATES reads 4, but its search tree gives 5 to 5
   ERROR at 8775.482 ns: pair 0105 (number 5, code 0, LIMIT 0): SEARCH_CYCLES 88 and SEARCH_CANDIDATES 284, but the cycle model gives 89 and 284

Result
------

``signoff run signoff/bira.toml --only mutants -j 4`` took 434 s (mutants-3: 1,430 s):

::

   PASS  mutants      2 of 2 items passed, 434 s
           note: survivor 4 (all): rtl/bira_lane.sv:110: u_search.g_lane[2].u_lane.choice_q[0] stuck at 0 in 'choice_q[bit_index] & line_cost[bit_index]', in the logic of u_search.g_lane[2].u_lane.row_sum
           note: survivor 91 (control): rtl/bira_search.sv:411: bit 2 of 'cycles_q[8 * part +: 8] + 8'd1' stuck at 0 in 'cycles_q[8 * part +: 8] <= cycles_q[8 * part +: 8] + 8'd1;', in the logic of u_search.cycles_q (Yosys's $mux, pin B, bit 2 of 8)

The first failing line of each caught survivor, from the tool's runs:

::

   3   unrepairable  pair 300f (number 15, code 3, LIMIT 0): SEARCH_CANDIDATES reads 2408, but its search tree gives 1610 to 1610
   25  smoke         pair 0105 (number 5, code 0, LIMIT 0): SEARCH_CYCLES 83 and SEARCH_CANDIDATES 284, but the cycle model gives 88 and 284
   95  smoke         PAIRS still reads 00000002, not 00000003, in a read sampled at the 6th pclk edge after the status word was taken
   97  limit         pair 6008 (number 8, code 0, LIMIT 0): SEARCH_CYCLES 8387 and SEARCH_CANDIDATES 66336, but the cycle model gives 8374 and 66336
   105 smoke         pair 0103 (number 3, code 0, LIMIT 0): SEARCH_CANDIDATES reads 5, but its search tree gives 4 to 4

In a run of every test on the mutated netlist, 95 and 105 failed all twelve runs, 25 failed eleven (all but review), 97 eight, and 3 failed shorts (its matrix of height 16 reads 1,608 candidates against 666) and unrepairable.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 18 18

   * - Mutant
     - Draw
     - Change seen
     - mutants-3
     - mutants-4
   * - 3
     - all
     - SEARCH_CANDIDATES and SEARCH_CYCLES at 16 row lines
     - survived
     - caught (unrepairable)
   * - 4
     - all
     - none with eight lanes
     - survived
     - survived
   * - 25
     - all
     - SEARCH_CYCLES
     - survived
     - caught (smoke)
   * - 91
     - control
     - SEARCH_CYCLES from 2^26 cycles
     - survived
     - survived
   * - 95
     - control
     - core registers change up to a handshake late
     - survived
     - caught (smoke)
   * - 97
     - control
     - SEARCH_CYCLES
     - survived
     - caught (limit)
   * - 105
     - control
     - SEARCH_CANDIDATES one more
     - survived
     - caught (smoke)
   * - All modules
     - 
     - 
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
   * - Control logic
     - 
     - 
     - 16 of 20 (80%)
     - 19 of 20 (95%)

With the new checks, ``scripts/run_bench.sh`` (Verilator with assertions) passed 12 of 12 runs, and ``signoff run --only bench,coverage`` passed with 12 of 12 runs, 99.6% of lines and 99.0% of branches. The bench's simulation time in sign-off went from 19.8 s to 20.5 s. The twelve runs judged 332 searches against the cycle model and the bounds, and timed 599 status words to the registers.

Survivors
---------

4 is equivalent with eight lanes. With LANES = 8 the search decides three rows a level and LEFTOVER is 0, so stage 7 sets ``plan_base`` to 0 for an expansion and for the untested nodes. Only the final slot sets it to ``best_rows_q[2:0]``, and that slot has ``plan_count`` 1. A lane loads its choice only when ``node_valid[lane]`` is set, which needs ``slot_valid_q[lane]``, and ``slot_valid_q[2]`` needs a ``plan_count`` of at least 3. Every load of lane 2 outside reset therefore takes ``slot_base_q + 2 = 2``, whose bit 0 is already 0. The lane's clock gate also loads in reset, but ``valid_q``, ``valid_a_q`` and ``valid_b_q`` are reset and rise only after a load by ``node_valid``, so no verdict is ever formed from a choice loaded in reset. The tool's proof for it stopped at its 20 s limit without an answer.

91 clears bit 2 of the increment of the top byte of the cycle counter, so SEARCH_CYCLES goes wrong only once a search passes 4 x 2^24 = 67,108,864 cycles. A search stopped by LIMIT reads at most 2^24 - 1. The longest search in the vectors takes 19,656 cycles, and the mutant build runs about 60,000 cycles a second, so a search long enough would take about 19 minutes alone, against the 40 s that all runs may take. No matrix whose search runs that long has been looked for, and none has been shown not to exist. It stays a survivor of a long counter, which the bar allows for.

Not checked
-----------

The gate-level runs were not repeated. The new checks compare outputs and register reads only, so they hold on a netlist that is equal to the RTL. On the routed database of route-2, whose netlist differs from the synthesized one in 34 registers, they may fail more runs than before. The first search after power-up, a limit stop or a core reset is not held to the exact figures, and 12 of the 283 searches in the vectors, those stopped by their limit or with a tree of more than 400,000 nodes, have no bounds. The register timing check applies only when the 300 ns before the status word were quiet.
