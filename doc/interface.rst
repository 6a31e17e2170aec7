Rangiroa-BIRA interface
=======================

The block ``bira`` takes the fail records of one subarray pair at a time from the MBIST collector, works out the cheapest repair with the pair's spare rows and spare columns, and sends the repair to the fuse programmer as 32-bit fuse words. Software sets the number of spares and reads counters over APB. This document gives everything that can be seen at the ports, and is written so that a testbench can be built from it alone. How the block works inside is in the plan (*Rangiroa-BIRA design plan*).

Ports
-----

Every output comes straight from a flop. Every input goes into a flop through at most a few gates.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``fail_valid``
     - in
     - clk
     - A record is offered
   * - ``fail_ready``
     - out
     - clk
     - The block takes a record at this edge if ``fail_valid`` is also 1
   * - ``fail_row[7:0]``
     - in
     - clk
     - Row (word line) address of the record
   * - ``fail_mask[255:0]``
     - in
     - clk
     - Fail mask of the row, bit *c* for column *c*
   * - ``fail_last``
     - in
     - clk
     - Last record of the pair
   * - ``fail_pair[15:0]``
     - in
     - clk
     - Pair name (die, channel, bank and pair index), copied into every fuse word
   * - ``fuse_valid``
     - out
     - clk
     - A fuse word is offered
   * - ``fuse_ready``
     - in
     - clk
     - The fuse programmer takes the word at this edge if ``fuse_valid`` is also 1
   * - ``fuse_data[31:0]``
     - out
     - clk
     - Fuse word
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - pclk
     - APB requester signals (AMBA APB, version 2 with ``PREADY`` and ``PSLVERR``)
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - APB completer signals
   * - ``test_mode``
     - in
     - 
     - 0 in functional use. In test, resets follow the pins directly
   * - ``scan_en``
     - in
     - 
     - Scan shift enable, 0 in functional use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 
     - Scan chains. Chains 0 to 14 are clocked by ``clk``, chain 15 by ``pclk``

A transfer on the fail or fuse link happens at a rising edge of ``clk`` at which both valid and ready are 1. Valid may rise without waiting for ready. Once valid is 1, it stays 1 with the same data until the transfer. The one exception is ``rst_n``, at which ``fuse_valid`` falls without a transfer (see Resets) and the collector may withdraw its record.

Fail stream
-----------

A record is one faulty row of the pair: its address and the fails of that row seen so far. A pair is a sequence of records that ends with a record whose ``fail_last`` is 1. The collector must keep to three rules:

* A later record of a row in the same pair contains every fail of the earlier records of that row. The block keeps the last record of each row.
* ``fail_pair`` is the same in every record of a pair. The block takes it from the last record.
* A pair with no fails is sent as one record with a zero mask and ``fail_last`` set. A record with a zero mask marks its row as good, so it may only be sent for a row that has not failed earlier in the pair.

Records may come in any row order, and a row may be sent several times. Gaps (``fail_valid`` low) are allowed anywhere.

The block drops repeated records. It keeps the row, fail count, first failing column and last failing column (all 0 for a zero mask) of the 32 most recent records that it wrote in the current pair, replacing the oldest when all 32 are in use, and it drops a record that equals one of them on all four. Under the first rule above a dropped record equals the kept one. A collector that breaks the rule sees the earlier record kept whenever the later one has the same row, fail count, first and last failing column, so this is how the rule is tested. A dropped record still counts for ``fail_last`` and ``fail_pair``, and the table starts empty at every pair's first record.

``fail_ready`` follows these rules:

* Once the first record of a pair has been taken, ``fail_ready`` stays 1 in every cycle up to and including the cycle in which the last record is taken. The link never stalls within a pair.
* Outside a pair, ``fail_ready`` is 1 only while one of the two capture sides is free and the core holds a valid configuration (see Configuration). So the first record of a pair waits while both sides hold earlier pairs.
* ``fail_ready`` is 0 while the core is in reset.

Records are taken at one per cycle. The figure ``fail_beats_per_cycle`` is the number of records taken divided by the cycles from each pair's first record to its last, with a record offered in every cycle, and must be 1.0.

Fuse words
----------

For every pair, the block sends its repair words and then exactly one status word. No word of another pair comes between the words of one pair, although idle cycles may, and pairs are reported in the order in which they were received. The row words come first, in ascending spare index, then the column words in ascending spare index, then the status word.

Every fuse word has odd parity. Its parity bit (bit 24 of a repair word, bit 16 of a status word) is set so that the XOR of all 32 bits of the word, parity bit included, is 1. An all-zero word, as a stuck or idle link would give, is therefore never a valid fuse word.

.. list-table:: Repair word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:30
     - Kind: ``00`` spare row, ``01`` spare column
   * - 29
     - Pair repair: the line at *address* and the line at *address* + 1 take spares *index* and *index* + 1
   * - 28:26
     - Spare index (0 to 7)
   * - 25
     - 0
   * - 24
     - Parity
   * - 23:16
     - Row or column address (even for a pair repair)
   * - 15:0
     - ``fail_pair`` of the pair

.. list-table:: Status word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:30
     - ``10``
   * - 29:27
     - Result (table below)
   * - 26:23
     - Spare rows used (0 to 8)
   * - 22:19
     - Spare columns used (0 to 8)
   * - 18:17
     - 0
   * - 16
     - Parity
   * - 15:0
     - ``fail_pair`` of the pair

For example, the status word of a repaired pair 0x1234 that used one spare row and one spare column is 0x80881234 without its parity bit. Those 31 bits hold eight ones, so bit 16 is set and the word sent is 0x80891234. The repair word of row 5 at spare index 0 in the same pair, 0x00051234, already holds seven ones and is sent with bit 24 clear.

.. list-table:: Result codes
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Meaning
   * - 0
     - Repaired. The repair words cover every fail. A pair with no fails gives code 0 with no repair word.
   * - 1
     - Unrepairable: the must-repair lines need more spares than the pair has
   * - 2
     - Unrepairable: after must-repair, more than 32 row lines or 32 column lines remain
   * - 3
     - Unrepairable: the complete search found no cover within the spares
   * - 4
     - Search cycle limit reached. The repair words are the cheapest cover found so far, which covers every fail
   * - 5
     - Search cycle limit reached before any cover was found

Only codes 0 and 4 come with repair words. For the other codes the used counts are 0.

Repair result
-------------

The result is defined on lines, so that it does not depend on the order of records or on how the search runs.

Lines
   A row is faulty when its last record has a nonzero mask. Rows 2*k* and 2*k* + 1 are a word-line neighbor short when both are faulty and their masks are equal. They then form one row line at address 2*k* with cost 2. Every other faulty row is a row line of cost 1. A column is faulty when some faulty row fails in it. Columns 2*k* and 2*k* + 1 are a bitline-pair short when both are faulty and every faulty row fails in both or in neither. They then form one column line at address 2*k* with cost 2. Every other faulty column is a column line of cost 1. A line of cost 2 needs two spares at indices 2*j* and 2*j* + 1.

Must-repair
   Let SR' and SC' be the spare rows and spare columns left, starting at SR and SC. A row line that is not repaired yet must be repaired when its fails in columns that are not repaired number more than SC'. A column line that is not repaired yet must be repaired when the rows that are not repaired and fail in it number more than SR'. A row line counts the columns in which it fails, a bitline-pair column line as 2, and a column line counts the rows that fail in it, a neighbor-short row line as 2. Repairing a line lowers SR' or SC' by its cost. The rules are applied until nothing changes. If SR' or SC' ever falls below 0, the result is code 1. Because repairing a line never takes another line out of must-repair, the outcome does not depend on the order in which the rules are applied.

Compaction
   The remaining row lines are those not repaired that still fail in a column not repaired. The remaining column lines are those not repaired in which a remaining row fails. If more than 32 of either remain, the result is code 2. Otherwise the remaining row lines are numbered 0 upwards in ascending address, and so are the remaining column lines, and fail matrix entry (*i*, *j*) is 1 when row line *i* fails in column line *j*.

Search
   When no row line remains, no search runs and the result is code 0 whatever the limit. Otherwise, for a set *R* of remaining row lines, the column lines needed are those in which a remaining row line outside *R* fails. *R* is a cover when the cost of *R* is at most SR' and the cost of its needed column lines is at most SC'. Its cost is the sum of the two. The result is the cover with the lowest cost and, among covers of equal cost, the one whose bit vector (bit *i* for row line *i*) is the lowest number. If no cover exists, the result is code 3. A nonzero search cycle limit stops the search after LIMIT cycles with code 4 or 5. A search that would end by itself in exactly LIMIT cycles is stopped as well, so under a limit codes 0 and 3 come only from a search shorter than LIMIT. For example, a search that reads 12 in SEARCH_CYCLES without a limit gives code 0 again with LIMIT 13, but code 4 with LIMIT 12. The first verdicts of a search take at least five cycles, so a search stopped by a limit below 5 always ends with code 5. The limit does not affect a pair that runs no search (codes 1 and 2, or no row line left).

   Which row sets a stopped search has tried depends on the search order, which is the plan's (*Rangiroa-BIRA design plan*, Search) and is not fixed here. So for a stopped search the choice between codes 4 and 5, and the cover that comes with code 4, are left to the design. A code 4 cover still repairs every fail within SR' and SC', its words follow Spare assignment below, and the used counts match them.

Spare assignment
   The repaired row lines are the must-repair row lines and the chosen *R*. Those of cost 2 take spare indices 0 and 1, 2 and 3, and so on, in ascending address. Those of cost 1 then take the next indices in ascending address. Columns are assigned alike with the must-repair column lines and the needed column lines. The used counts in the status word are the spares taken.

Example
   SR = 2, SC = 2. Row 5 fails at columns 9, 10, 11 and 12. Rows 40 and 41 both fail at column 7 only. Row 5 has 4 fails, more than SC' = 2, so it is must-repair and takes spare row 0 (SR' = 1). Rows 40 and 41 form a neighbor short of cost 2. Column 7 has two failing rows, more than SR' = 1, so it is must-repair and takes spare column 0. No line remains, and the words are: row 5 index 0, column 7 index 0, status code 0 with one row and one column used.

Configuration
-------------

The core uses the number of spare rows SR, spare columns SC and the search cycle limit. Each pair uses the values that the core holds when its first record is taken, so a write during a pair takes effect from the next pair.

The register block in the ``pclk`` domain sends all configuration fields to the core whenever a field is written, whenever ``presetn`` ends, and whenever the core asks for them after ``rst_n`` ends. The core holds a valid configuration once such a transfer has completed with CONFIGURED set. Until then the first record of a new pair waits, and a pair already in progress goes on with the values that it took at its first record. After ``presetn`` alone the registers return to their reset values with CONFIGURED clear, so new pairs wait until software writes CONFIG again. Until those reset values reach the core, a new pair can still start with the values that the core held. Software can see that its latest write has reached the core in STATUS.LOADED. Every CONFIG or LIMIT write that completes without ``apb_pslverr``, also one that changes no value, clears LOADED until the core holds the values.

Registers
---------

Every register is 32 bits wide, at a word address (``apb_paddr[1:0]`` is ignored). An access completes in its first access cycle (``apb_pready`` is 1 there), and ``apb_prdata`` and ``apb_pslverr`` are valid in that cycle. A write takes effect at the end of its access phase, so a read that follows returns the new value.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x42495241
   * - 0x004
     - CONFIG
     - RW
     - [3:0] SR, [7:4] SC. Reset 0. A write with SR > 8, SC > 8, SR x (SC + 1) > 32 or SC x (SR + 1) > 32 completes with ``apb_pslverr`` and changes nothing. A legal write also sets STATUS.CONFIGURED
   * - 0x008
     - LIMIT
     - RW
     - [23:0] search cycle limit, 0 for none. Reset 0
   * - 0x00C
     - STATUS
     - RO
     - [0] CONFIGURED, [1] LOADED (the core holds the current register values), [2] CORE_RESET (set by the fifth ``pclk`` edge after ``rst_n`` falls, and from the end of ``presetn``, until the core's counters next arrive)
   * - 0x010
     - PAIRS
     - RO, core
     - [15:0] pairs reported (status words sent), [31:16] of them with result code 1, 2, 3 or 5. Both wrap
   * - 0x014
     - LAST
     - RO, core
     - The last status word as sent, parity bit included. 0 after ``rst_n`` until a status word is taken. 0 is not a status word (bits 31:30 are not ``10``) and carries no parity
   * - 0x018
     - SEARCH_CYCLES
     - RO, core
     - [31:0] cycles taken by the search of the pair of LAST. A search stopped by the cycle limit (code 4 or 5) reads exactly LIMIT, and a pair that runs no search reads 0
   * - 0x01C
     - SEARCH_CANDIDATES
     - RO, core
     - [31:0] candidate covers tested by the lanes in that search, without the final evaluation of the winning row set. A pair that runs no search reads 0
   * - 0x020
     - PARAMS
     - RO
     - [7:0] LANES, the number of evaluation lanes. [15:8] REVISION, the design revision, which reads 1 (see Change history)

Bits that the table does not list read 0, and a write ignores them.

Registers marked *core* are copies of the core's counters, which the core sends over whenever they change, when it leaves reset and after ``presetn`` ends. They change when a status word is taken at the fuse port. PAIRS, LAST, SEARCH_CYCLES and SEARCH_CANDIDATES change together, so values read between two status words belong to one pair. When no other status word was taken and no reset pin changed in the 300 ns before, the *core* registers show a status word's pair by the fifth ``pclk`` edge after the word is taken at the latest. Otherwise they show the latest pair within 1 us of its status word, or once CORE_RESET clears if that is later. A read of a *core* register while STATUS.CORE_RESET is 1 completes with ``apb_pslverr`` and reads 0. After a reset the counters arrive, and CORE_RESET clears, by the fifth ``pclk`` edge after ``rst_n`` rises or by the tenth after ``presetn`` rises at the latest. When both resets were asserted, the later of the two applies. Both clocks must be running. A write to a read-only register or any access to an unmapped offset completes with ``apb_pslverr`` and changes nothing (reads give 0).

The figure ``candidates_per_cycle`` is SEARCH_CANDIDATES divided by SEARCH_CYCLES, taken over searches of at least 2,000 cycles, and must be at least 0.95 times LANES for the delivered LANES = 8. Other lane counts do not reach it: the plan's trial runs of the search gave 0.65 times LANES at 6, 0.79 at 10 and 0.66 at 12.

Resets
------

``rst_n`` resets the core (``clk`` domain) and ``presetn`` the register block (``pclk`` domain). Each is synchronized to its clock at assertion and at release by three flops. Counting the first clock edge after the pin changes as edge 1, the handshake outputs fall at edge 3, the logic enters reset at edge 4, and after release the logic leaves reset at edge 4 and the handshake outputs may rise from edge 4. A pin that changes close to an edge can move each of these by one edge. Every handshake output changes only at a clock edge. From the edge at which the logic enters reset, no transfer completes on its ports: ``fail_ready`` and ``fuse_valid`` are 0 while the core is in reset, and ``apb_pready`` is 0 while the register block is in reset. No APB access may be in progress while ``presetn`` is low, since the requester is reset with it, as with AMBA APB's PRESETn. A transfer can still complete at the edges between the fall of the pin and the entry into reset, and it then belongs to the state that the reset discards.

Each reset must stay low for at least 40 ns (four ``pclk`` periods), alone or together, which covers both synchronizers and every handshake between the domains.

``rst_n`` alone
   Every pair that has not had its status word taken is lost: records taken, pairs under analysis and words waiting to be sent are discarded. A pair whose status word was taken is reported, also when that transfer came at one of the edges between the fall of ``rst_n`` and the entry into reset, although the *core* registers may never show it. So only the fuse programmer's record of status words shows which pairs were reported, and the collector must send every other pair again from its first record. After reset, the first record taken starts a new pair. The core asks for its configuration again, so new pairs wait until that transfer completes. PAIRS, LAST, SEARCH_CYCLES and SEARCH_CANDIDATES restart from 0.

   The block marks no cut pair, and parity cannot show one because every word taken is whole. So the fuse programmer must find a cut pair's repair words from the status words alone. At each status word it counts back over the repair words taken since the previous status word, first the column words until their spares add up to the used column count, then the row words until theirs add up to the used row count (a pair-repair word counts 2). Those are the pair's words, and every earlier word since the previous status word belongs to a cut pair and must be discarded. For example, pair 0x1234 with SR = 2 and SC = 2 (the Example under Repair result) has sent 0x00051234 when ``rst_n`` cuts it. It is sent again after CONFIG was changed to SR = 0 and SC = 8, and gives 0x600A1234, 0x49071234, 0x4D091234, 0x500C1234 and the status word 0x80291234 (no rows, five columns). Counting back five column spares leaves 0x00051234, which is discarded.

``presetn`` alone
   The registers return to their reset values (CONFIG 0, LIMIT 0, CONFIGURED clear), and this configuration is sent to the core. The core finishes the pairs that it holds with the values that they took at their first record, and once the reset values have reached it, no new pair starts until CONFIG is written (see Configuration). The core sends its counters again, so the *core* registers read their current values once STATUS.CORE_RESET clears (see Registers).

Both together
   The block starts as after power-up, whichever pin rises first. Software must write CONFIG before pairs are taken.

In ``test_mode`` the resets reach the logic straight from the pins, without the synchronizers.

Change history
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Revision
     - Releases
     - Change
   * - 0
     - 1.0, 1.1
     - First design. Bits 25:24 of a repair word and bits 18:16 of a status word are 0, and PARAMS[15:8] reads 0
   * - 1
     - 1.2
     - Parity bit in every fuse word (bit 24 of a repair word, bit 16 of a status word, also in LAST), and the REVISION field in PARAMS[15:8]. Nothing else seen at the ports or registers changes
   * - 1
     - 1.3
     - After a reset of one domain, the core uses only a configuration sent after its own reset, and the *core* registers only counters sent after the register block's, so CORE_RESET clears by the tenth ``pclk`` edge after ``presetn`` (Registers). ``fail_ready`` may drop for a cycle outside a pair when a configuration arrives. Fuse words, registers and PARAMS are those of release 1.2
