Rangiroa-BIRA design review
===========================

The plan was read against the requirements by readers who had no part in it, each working concrete cases through it to break it. The findings below held for the plan, and the plan carries each fix. The last column names the test or run that covers the finding, and the status column says what has been run so far.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pair 1 owns the matrix in search when pair 2's adjacency pass ends. The condition of pair 2's merge is true while its other input place is empty, so equation (14) clears pair 2's place although nothing fires, and the link later blocks for good.
     - Serious
     - Each condition is its guard ANDed with the marking of all its input places and the priority mask, so F equals T.
     - Place invariants asserted in the sequencer every cycle. Bench run ``review``: an adjacency pass ends while the merge tables are held by a writer that ``fuse_ready`` low stalls, which is the join that waits in this net.
   * - R2
     - Pair 1 ends with row 12 failing at column 40 and pair 2 opens with the identical record. It matches the stale table entry and writes nothing, so pair 2 is reported repaired with that fail left.
     - Serious
     - The match table is cleared at each pair's first record. A dropped duplicate still delivers ``fail_last`` and ``fail_pair``.
     - Bench run ``review``: consecutive pairs with identical first records.
   * - R3
     - Pair 1's search is long and its writer stalls on ``fuse_ready`` while pair 2's merge rewrites the merge tables. Pair 1's fuse words then carry pair 2's addresses.
     - Serious
     - A merge-table owner place is taken at merge start and returned by the writer after its last word. The writer latches the search result at search end, and the merge copies the pair flags in its first cycle.
     - Bench run ``review``: back-to-back pairs with a long search and ``fuse_ready`` held low, every word checked against the model.
   * - R4
     - A binary decision tree expanded k levels gives 2^k children, so 6, 10 or 12 lanes are filled to 0.67 to 0.80, and at 8 lanes a 2-row last level drops the fill to about 0.56.
     - Serious
     - Expand k levels with 2^k >= LANES, put the short level at the root, and issue exactly LANES untested nodes a slot.
     - Bench run ``workload``: ``candidates_per_cycle`` against ``lanes`` (goal ``search_lane_fill``).
   * - R5
     - A weighted count of 32 columns takes eight 3:2 levels, about 1,080 ps at SS with uncertainty and derate, against a 1.0 ns period.
     - Serious
     - Counts saturate at 9, and the counter levels are split between loop cycles 3 and 4, built from XOR2 and MAJ cells of x1 and above.
     - Placed timing at SS with the lane paths, then sign-off timing.
   * - R6
     - Fed over every M9 strap, any grid reads under 1% of drop at 1.3 to 1.6 W/mm², so the IR check cannot fail.
     - Serious
     - Sign-off feeds the grid at the base die's power bump positions on a 55 um grid, with the M9 straps widened under each point.
     - Sign-off IR drop with those sources.
   * - R7
     - SR = 3 and SC = 8 are programmed, then ``rst_n`` alone is pulsed. The core's copy returns to its reset value while APB still reads 3 and 8, and the next pair is analyzed with the wrong spares.
     - Serious
     - The register block sends every field again when either domain leaves reset, and a new pair waits until that transfer completes. The core samples its configuration at each pair's first record.
     - Bench run ``reset_core``: ``rst_n`` alone in mid-traffic, then pairs checked against the model with the programmed spares.
   * - R8
     - ``rst_n`` falls with a record in the gated capture pipeline. The gate's enable falls, the gated stages see no edge in reset, and their valid bits write the old record into the next pair's side.
     - Serious
     - The synchronized reset is ORed into every clock gate's enable.
     - Bench run ``reset_core`` with every gated group busy, and the four-state reset simulation.
   * - R9
     - Side A held row 17 failing at column 40. A later pair on side A sends row 17 with a zero mask, and the kit's model keeps column 40, so a clean pair is reported as needing repair.
     - Serious
     - Every simulation uses an overwriting model of both macros, and rows without a present bit read as no fails.
     - Bench run ``review``: a side reused with a different mask at the same row.
   * - R10
     - ``fail_ready`` and ``fuse_valid`` come from flops with synchronous reset, so a transfer completes in the first reset cycle while the logic is being reset.
     - Minor
     - The port handshake flops are reset from the reset synchronizer one edge ahead of the logic (see S3).
     - Bench run ``reset_core``: reset asserted while ``fail_valid`` is high, no record taken from the edge at which the logic enters reset.
   * - R11
     - With ``scan_en`` held at 1 as the gates' test enable, OpenSTA passes no rising edge through the gates, so the flow repairs no shift hold behind them while sign-off times them.
     - Minor
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, and only the sign-off modes hold them.
     - Sign-off hold in ``shift`` at FF.
   * - R12
     - Hold repair with BUFx2 on 976 macro inputs and on shift paths adds perhaps 7,000 cells after synthesis.
     - Minor
     - The planned 48,000 counts the synthesized netlist, buffers and ties aside, and room for hold buffers is left beside each macro's pin edge.
     - Cell counts by stage in the run table.

A second reading of the plan gave four more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Counting a mask takes several stages, so a record's table entry is written some cycles after it is taken. The last record of pair P (row 17, column 3) reaches the table just after the first record of pair Q cleared it, and Q's identical first record then matches P's entry and is dropped.
     - Serious
     - A first-record marker travels down the capture pipeline and clears the table when it reaches the match stage. That record matches nothing.
     - Bench run ``review``: P's last record and Q's first record identical and back to back.
   * - S2
     - ``rst_n`` alone in mid-pair. The collector, which is not reset, resumes with the pair's 41st record, which the core takes as a first record, and reports a repair that ignores the first 40 rows.
     - Serious
     - ``rst_n`` aborts every pair without a status word. The collector sends each again from its first record, and the fuse programmer discards words of a pair that has no status word (*Rangiroa-BIRA interface*, Resets).
     - Bench run ``reset_core``: the collector resends, and the words after reset are checked against the model.
   * - S3
     - An asynchronously asserted reset ANDed into ``fuse_valid`` and ``fail_ready`` changes them inside the receiver's setup window, while the receiver is not in reset.
     - Serious
     - Reset assertion is synchronized as well as release, and every handshake output changes only at a clock edge.
     - Bench runs ``reset_core`` and ``reset_apb`` at the minimum length from random points; sign-off timing of the reset paths as synchronous paths.
   * - S4
     - After ``presetn`` alone, the register block sends the reset values of SR and SC to the core, and the next pair is analyzed with them. Holding ``fail_ready`` low after the transfer instead would stall a pair in capture.
     - Serious
     - A CONFIGURED bit, cleared by ``presetn`` and set by a legal CONFIG write, travels with the configuration. Until the core holds a configuration with it set, only the first record of a new pair waits.
     - Bench run ``reset_apb``: ``presetn`` alone mid-traffic, the pair in capture goes on, the next waits until CONFIG is written.

The clock structure of release 1.1 (plan, Clock tree) was read in the same way, against the requirements and the plan alone, with the kit's Liberty for cell figures. It gave seven cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The capture pipeline's gate, fed from the root, lies about 180 um from the ``clk`` pin. 180 um of unrepeated M5 gives about 130 ps of slew at its clock pin, over the 60 ps limit, and at FF the wire, which does not speed up with the cells, makes the four root-fed units (over 3,000 registers) 12 to 22 ps later than the units they were balanced with at SS.
     - Moderate
     - A BUFx16f repeater every 90 um of a root feed.
     - Run cts-19 (route-6's tree stage): the feeds take two or three hops. Sign-off's clock-pin slew check at TT, and the clock report's group spread at FF on route-6.
   * - C2
     - A BUFx2 pad driving one clock pin takes 34 ps in LVT at SS, not about 20 ps. A unit early by 25 ps gets a pad and ends 9 ps late, which the rule then answers with faster cells.
     - Moderate
     - None in the rule. Every round measures again, so an overshoot is taken back by the next round's choice of pads or faster cells.
     - Run cts-18: the rounds ended with unit means 343.8 to 364.1 ps against a target of 355.4 ps. The clock report's group spread on route-6.
   * - C3
     - The SRAM clock pins are not units of the balance. Each hangs on the net of the nearest free leaf, so pads placed for that leaf can land above or below the SRAM's tap, and the SRAM's setup and hold against its cone registers follow by chance.
     - Moderate
     - Fixed in part after route-6: the repair stage reads each SRAM's window (setup of its input paths at SS, hold of its inputs at FF) before any repair and joins the SRAM's clock one level up the tree where the window allows, with pads until the gain fits (plan, Clock tree). The SRAM pins are still not units of the balance, and four SRAMs have no window. This row's fix was written after the review and has not been reviewed.
     - The repair stage's lines for each SRAM and the clock report's SRAM table on route-7 (runs/route-7.rst). Open in the README.
   * - C4
     - The 10 ps hold margin covers 99% of the measured gap between placement estimates and sign-off, so about 136 of the 13,565 near-critical endpoints can be optimistic by more, and an RVT swap gains nothing on a cell that is already RVT.
     - Moderate
     - The tail is left to the ECO stage, which times the extracted database, where the flow's timer matched sign-off within 0.4 ps on route-5. On route-8 a port input path had no cell left to slow (its input buffer already RVT) and failed sign-off by 0.2 ps; the ECO now swaps such a path's capturing register to RVT where that raises its hold. The same paths read 6.4 ps lower in the flow's timer than in sign-off on route-8. The gap was traced to the port budgets' reference register, which the ECO stage picked when it read the constraints before the extraction (runs/timer-1.rst). Release 1.2's timing round reads the constraints after the extraction and agrees with sign-off within 1 ps.
     - Sign-off's hold at SS, TT and FF on route-6; on route-8, signoff-8a (-0.2 ps at FF) and signoff-8 (+1.4 ps) (runs/route-8.rst).
   * - C5
     - An ICGx1 gives 48 ps of output slew at 3 fF and 62 ps at 4 fF at SS, so a small gate that drives its registers without a buffer passes the 60 ps limit only up to about three registers.
     - Minor
     - None needed if the limit holds. Small gates drive their few registers directly, and a gate that is late is made ICGx2 by the balance.
     - Sign-off's clock-pin slew check at TT on route-6.
   * - C6
     - A 30-register leaf spread over 60 um needs about 200 um of wire, about 53 fF in all, which brings a BUFx16f to about 60 ps of slew before the wire's own RC.
     - Minor
     - Fixed after route-7: the tree stage cuts every leaf whose loads span more than 60 um into halves on copies of its leaf buffer, and moves registers off trunk nets to leaves (plan, Clock tree). An ECO split of the failing leaf had not converged in routing and was taken back. This row's fix was written after the review and has not been reviewed.
     - Sign-off's clock-pin slew check at TT: 54.1 ps on route-6; on route-7, 81.4 ps on 14 pins of a 24-register leaf that spans 83 um, a failure (runs/route-7.rst); on route-8, with the bound, 37.1 ps (runs/route-8.rst).
   * - C7
     - With 5% derates the midway arrival is the nominal one, so 355 ps late is about 338 ps midway, not 329 ps, and the routed estimate is about 323 ps.
     - Minor
     - The plan gives both figures with the same derate and says that port budgets count from the midway mean.
     - Plan, Clock tree.

The revised fuse words of release 1.2 (parity bit and revision field) were read in the same way, against the requirements, the changed specification and the plan's Result writer section alone. It gave eleven cases, and the specification (*Rangiroa-BIRA interface*) now carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``rst_n`` alone with no traffic after it. STATUS.CORE_RESET clears only when the core's counters next arrive, and nothing said that they are sent when ``rst_n`` ends, so a read of PAIRS could give 0 or ``apb_pslverr`` for ever.
     - Moderate
     - The core sends its counters when it leaves reset. CORE_RESET clears from the fifth ``pclk`` edge after ``rst_n`` rises, or the seventh after ``presetn`` rises when both were asserted and that is later.
     - Bench runs ``reset_core`` and ``apb``: after an 800 ns core reset with the link idle, CORE_RESET must clear within 2,000 ns, and PAIRS and LAST must then read 0 without ``apb_pslverr``. The fifth-edge bound is not timed, and no run releases ``rst_n`` after ``presetn``.
   * - P2
     - ``presetn`` alone with LAST at 0xA108BEEF. The counters were to return "shortly" after the reset, so a block that never sent them could not be failed.
     - Minor
     - The *core* registers read their values again once CORE_RESET clears, from the seventh ``pclk`` edge after ``presetn`` rises.
     - Bench run ``reset_apb``: after each APB reset with the core running, PAIRS must read its value within 2,000 ns, then LAST, and the search counters where the bench knows them. The seventh-edge bound is not timed.
   * - P3
     - Pair 0x1234 has sent 0x00051234 when ``rst_n`` cuts it, and CONFIG is changed to SR = 0 and SC = 8 before it is sent again. Its new words are all column words, every word has odd parity, and a fuse programmer that keeps every repair word since the last status word burns a spare row that the pair does not have.
     - Moderate
     - The block marks no cut pair, so the specification gives the fuse programmer's rule: count back from each status word by its used counts (a pair-repair word counts 2) and discard every earlier repair word since the previous status word. Parity cannot show a cut.
     - No test. The bench's fuse programmer sees the reset pin and drops the words that it holds when the core enters reset, so it never counts back.
   * - P4
     - ``rst_n`` falls while status word 0x80891234 is offered, and the word is taken at one of the edges before the core enters reset. PAIRS and LAST restart from 0 without it, so no register tells the collector whether to send the pair again.
     - Moderate
     - A pair whose status word was taken is reported, although the *core* registers may never show it. Only the fuse programmer's record of status words shows which pairs the collector must send again.
     - Bench runs ``reset_core`` and ``reset_both``: a pair counts as reported once its status word is taken, also at the edges before the core enters reset, and only the pairs without one are sent again and checked. The resets fall at random points, so a status word at those edges is not forced.
   * - P5
     - LAST reads 0 after ``rst_n`` until the first status word. 0 has even parity, so software that checks the parity of every LAST value reports an error.
     - Minor
     - LAST reads 0 after ``rst_n`` until a status word is taken. 0 is not a status word and carries no parity.
     - Every bench run checks the parity of each nonzero read of LAST and compares LAST with the last status word taken, or 0 after a core reset. Run ``apb`` expects 0 at power-up, and runs ``apb`` and ``reset_core`` after a long core reset.
   * - P6
     - After ``rst_n`` alone, SEARCH_CYCLES could still read the LIMIT of an earlier code 4 pair, because only PAIRS and LAST were said to restart from 0.
     - Minor
     - PAIRS, LAST, SEARCH_CYCLES and SEARCH_CANDIDATES restart from 0.
     - No test. After a core reset the bench reads only PAIRS and LAST, and compares the search counters again only after the next search.
   * - P7
     - PARAMS on a block with eight lanes. Bits 31:16 were not given, so a full compare against 0x00000108 was not backed, and the same held for the unlisted bits of CONFIG, LIMIT and STATUS and the widths of the search counters.
     - Minor
     - Bits that the register table does not list read 0 and are ignored on write. SEARCH_CYCLES and SEARCH_CANDIDATES are 32 bits wide.
     - No test. Run ``apb`` compares these registers under the masks of their fields and never writes ones to the unlisted bits of CONFIG or LIMIT.
   * - P8
     - A search that takes N cycles without a limit is run again with LIMIT = N. The search ends and the limit is reached in the same cycle, and both code 0 and code 4 fitted the text.
     - Minor
     - A search that would end in exactly LIMIT cycles is stopped with code 4 or 5, so under a limit codes 0 and 3 come only from a search shorter than LIMIT.
     - No test. The limits of run ``limit`` lie far from the lengths of its searches, and the bench accepts code 0 or 3 with SEARCH_CYCLES equal to LIMIT.
   * - P9
     - For a search stopped by its limit, the cover given with code 4, and whether code 4 or 5 comes, depend on the search order, which the specification did not fix, so words such as 0x2040BEEF, 0x4111BEEF, 0xA108BEEF could not be predicted.
     - Minor
     - The order is the plan's, and the specification leaves the choice between codes 4 and 5 and the code 4 cover to the design. A code 4 cover repairs every fail within the spares left and follows Spare assignment.
     - Bench runs ``limit`` and ``workload``: a pair stopped by its limit is judged by those rules (spare order and indices, pair repairs on shorts, used counts, every fail covered), with odd parity and SEARCH_CYCLES equal to LIMIT. The bench never takes code 5 there, because the reference model finds a cover well inside those limits.
   * - P10
     - ``fuse_ready`` held at 0 for five cycles with 0xA108BEEF offered. The text required stable data but did not forbid ``fuse_valid`` falling without a transfer, which frees ``fuse_data`` in the gap.
     - Minor
     - Once valid is 1, it stays 1 with the same data until the transfer, except at ``rst_n``.
     - Every bench run: outside a core reset, ``fuse_valid`` falling without a transfer or any change of ``fuse_data`` while a word waits fails the run, with ``fuse_ready`` stalled at random.
   * - P11
     - LIMIT = 3 with a pair without fails. "Code 0 whatever the limit" for a pair with no row line contradicted "a limit below 5 always gives code 5".
     - Minor
     - A search stopped by a limit below 5 ends with code 5, and the limit does not affect a pair that runs no search.
     - Bench runs ``limit`` and ``unrepairable``: a pair whose must-repair runs out of spares gives code 1 under LIMIT 1, and searching pairs give code 5 under limits of 1 to 4. No run sends a pair that leaves no row line under a limit below 5.
