mutants-1 and mutants-2: mutant check
=====================================

The first mutant run caught 22 of 30 mutants over all modules (the bar is 85%) and 15 of 20 in control logic (bar 70%), so it failed. The tool's survivors were:

::

   survivor 4 (all): rtl/bira_lane.sv:110: u_search.g_lane[2].u_lane.choice_q[0] stuck at 0
   survivor 11 (all): rtl/bira_core_link.sv:127: u_link.status_send_unrepairable[4] stuck at 0
   survivor 15 (all): rtl/bira_reset_sync.sv:25: '!rst_n' inverted
   survivor 16 (all): rtl/bira_capture.sv:473: u_capture.entry[0].fails[5] stuck at 0
   survivor 20 (all): rtl/bira_capture.sv:312: ... stuck at 0 in the logic of u_capture.last_group
   survivor 30 (all): rtl/bira_capture.sv:400: u_capture.s2_first stuck at 1

Three causes stood out. No run had more than 15 unrepairable pairs, so bit 4 of the unrepairable count in PAIRS was never set. No run used ``test_mode``, in which the resets bypass their synchronizers. And the duplicate check of capture is invisible as long as the collector keeps its rule that a later record of a row contains the earlier fails, because a dropped record then equals the kept one. The drop rule was specified at the ports (interface, Fail stream) and implemented in the model, and pairs were added that break the collector's rule on purpose, at table entry 0 and others, with fail counts of 32 and more, differing only in the last failing column, and across the table's wrap-around. The unrepairable case now has 39 unrepairable pairs, and the apb run ends with a section in ``test_mode``.

mutants-2 caught 27 of 30 and 15 of 20 and passed. The three survivors left are, from reading the RTL, not visible at the ports: a wrong root width only adds root choices that cost spares and never win, lane 2's choice bit 0 is always 0 with eight lanes, and the reset value of a context's idle bit is rewritten before it is read. The first two change only SEARCH_CYCLES and SEARCH_CANDIDATES, for which the specification gives no exact value. One earlier draw, during an edit of the merge, also held a survivor at ``rtl/bira_merge.sv:295``, which the later draw did not contain.

Five control mutants survive in the draw of 20 (the bar allows six). They are open, each waiting for a better test:

::

   survivor 91 (control): rtl/bira_search.sv:411: bit 2 of 'cycles_q[8 * part +: 8] + 8'd1' stuck at 0
   survivor 95 (control): rtl/bira_core_link.sv:106: u_link.status_pending_q inverted
   survivor 97 (control): rtl/bira_search.sv:605: ... as the condition of 'metric_q[phase_q] <= metric_now'
   survivor 105 (control): rtl/bira_search.sv:310: u_search.issue stuck at 1
   survivor 109 (control): rtl/bira_result_writer.sv:260: u_writer.status_sent_q stuck at 0

Survivors 91 and 105 change only SEARCH_CYCLES and SEARCH_CANDIDATES, whose exact values the specification does not give. Stating that a search stopped by its limit reports exactly the limit in SEARCH_CYCLES, and checking it, would catch 91. 95 and 109 concern when the counters cross to the register block, which the bench reads only after each status word.

mutants-3
---------

The bench then gained checks of the search counters and of when the core registers change, written from the interface specification (Registers, Repair result). A search stopped by its limit must read exactly LIMIT in SEARCH_CYCLES, any other search at most LIMIT, a pair with no row line left after must-repair 0 in both counters, and a complete search at least 5 cycles and one candidate. SEARCH_CYCLES must also be shorter than the time from the pair's last record to its status word. In every run but the workload, each status word is held at the fuse port for a while, and PAIRS, LAST, SEARCH_CYCLES and SEARCH_CANDIDATES are read twice during that time and must still show the previous pair. Each check was run once with a wrong expected value and failed.

mutants-3 caught 27 of 30 and 16 of 20 in control, with bench and coverage passing. Survivor 109 (the writer's status-sent flag) is now caught by smoke, which sees a complete search report 0 candidates. An earlier count of 28 and 17 came from a bench fault that compared a pair's counters with the previous pair's, and was not kept.

The survivors that are left, from the tool's mutated netlists and the workload's counters:

- 91 changes bit 2 of the counter's top byte (bits 31:24), which only shows after 2^26 cycles, beyond the 24-bit LIMIT.
- 95 resends the counters continuously, so a status word's pair shows at the registers 54 to 109 ns after the word is taken instead of 45 to 54 ns. The specification gives no bound on that delay.
- 105 adds one candidate to every search. The specification now says that SEARCH_CANDIDATES leaves out the final evaluation of the winning row set, but no check counts candidates exactly yet.
- 97 changes only how long searches take (SEARCH_CYCLES differs on 51 of 113 workload pairs, for example 55 against 64), with the same candidates and lane fill. Only a cycle-exact search schedule would show it.
- 3, 4 and 25 change no counter on any of the 113 workload pairs, and 25 passes the reset_apb, smoke and limit runs.
