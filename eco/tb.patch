diff -ruN a/tb/bira_tb.sv b/tb/bira_tb.sv
--- a/tb/bira_tb.sv	2026-12-25 10:28:47.367338580 +0000
+++ b/tb/bira_tb.sv	2026-12-25 10:29:40.318825633 +0000
@@ -9,6 +9,8 @@
   localparam longint STATUS_QUIET_PS  = 300000;
   localparam int     WATCHDOG_CYCLES = 150000;
   localparam int     MAX_ERRORS      = 25;
+  localparam int     REVISION        = 1;
+  localparam int     PLANNED_LANES   = 8;
 
   // Ports
   logic         clk;
@@ -422,7 +424,7 @@
     status = words[words.size() - 1];
     if (!is_status(status) || status_code(status) != code)
       return $sformatf("the status word does not give code %0d", code);
-    if (status[18:16] != 3'b000 || status[15:0] != pair.name)
+    if (status[18:17] != 2'b00 || status[15:0] != pair.name)
       return "the status word has nonzero spare bits or another pair's name";
 
     repaired_rows    = '0;
@@ -433,7 +435,7 @@
     columns_begun    = 0;
     for (int i = 0; i + 1 < words.size(); i++) begin
       word = words[i];
-      if (word[31] || word[25:24] != 2'b00 || word[15:0] != pair.name)
+      if (word[31] || word[25] != 1'b0 || word[15:0] != pair.name)
         return $sformatf("word %0d is not a repair word of this pair", i);
       side    = int'(word[30]);
       address = int'(word[23:16]);
@@ -758,6 +760,8 @@
   longint      search_cycles_sum;
   longint      search_candidates_sum;
   int          searches_measured;
+  int          parity_words;
+  int          parity_last_reads;
 
   // ---------------------------------------------------------------------------
   // Reset pins as seen by each clock
@@ -948,6 +952,9 @@
       word = fuse_data;
       if (word[31:30] == 2'b11)
         fail($sformatf("fuse word %08h has kind 11", word));
+      parity_words++;
+      if (!(^word))
+        fail($sformatf("fuse word %s has even parity; every fuse word has odd parity", word_text(word)));
       fuse_words.push_back(word);
       if (started_pairs.size() == 0) begin
         fail($sformatf("fuse word %s arrived while no pair was in progress", word_text(word)));
@@ -1168,6 +1175,13 @@
   task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error, output bit done,
                           input bit immediate = 0);
     apb_access(1'b0, address, '0, data, error, done, immediate);
+
+    // LAST holds a status word as sent, or 0 after a core reset
+    if (done && !error && address[11:2] == REG_LAST[11:2] && data != 0) begin
+      parity_last_reads++;
+      if (!(^data))
+        fail($sformatf("LAST reads %s, which has even parity; a status word has odd parity", word_text(data)));
+    end
   endtask
 
   task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error, output bit done);
@@ -1670,6 +1684,10 @@
     if (!done || error || data[7:0] == 0)
       fail($sformatf("PARAMS reads %08h%s; LANES must be nonzero", data, text_if(error, " with apb_pslverr")));
     lanes = int'(data[7:0]);
+    if (done && !error && data[15:8] != 8'(REVISION))
+      fail($sformatf("PARAMS reads %08h, revision %0d, but the design is revision %0d", data, data[15:8], REVISION));
+    if (done && !error && data[7:0] != 8'(PLANNED_LANES))
+      fail($sformatf("PARAMS reads %08h, LANES %0d, but the design has %0d lanes", data, data[7:0], PLANNED_LANES));
   endtask
 
   // Register map at the reset values, every CONFIG value, RO and unmapped accesses
@@ -1906,6 +1924,10 @@
     if (fuse_words.size() != 0)
       fail($sformatf("%0d fuse words arrived after the last status word", fuse_words.size()));
     check_counters(1'b0);
+    if (parity_words == 0)
+      fail("no fuse word was taken, so no parity was checked");
+    if (parity_last_reads == 0)
+      fail("LAST never read a status word, so its parity was not checked");
   endtask
 
   task automatic print_figures();
@@ -1913,6 +1935,7 @@
              status_checks_done, searches_judged[0], searches_judged[1], searches_judged[2]);
     $display("search counters: %0d searches against the cycle model and the tree's bounds, %0d after a stopped search or a reset not judged; %0d status words timed to the registers",
              searches_exact, searches_unjudged, latency_judged);
+    $display("parity: %0d fuse words and %0d reads of LAST checked", parity_words, parity_last_reads);
     $display("FIGURE cycles %0d", clock_cycle - start_cycle);
     if (test_name == "workload") begin
       if (beat_cycles_measured == 0)
@@ -2010,6 +2033,8 @@
     search_cycles_sum = 0;
     search_candidates_sum = 0;
     searches_measured = 0;
+    parity_words = 0;
+    parity_last_reads = 0;
     core_fall_edges = 0;
     core_rise_edges = 0;
     core_blocked = 0;
diff -ruN a/tb/bira_tb_pkg.sv b/tb/bira_tb_pkg.sv
--- a/tb/bira_tb_pkg.sv	2026-12-25 10:28:47.367454207 +0000
+++ b/tb/bira_tb_pkg.sv	2026-12-25 10:29:34.118981675 +0000
@@ -73,12 +73,21 @@
     return code == CODE_MUST_REPAIR || code == CODE_OVERFLOW || code == CODE_NO_COVER || code == CODE_LIMIT_NOTHING;
   endfunction
 
+  // Odd parity over the word, in bit 16 of a status word and bit 24 of a repair word
+  function automatic logic [31:0] with_parity(logic [31:0] word);
+    logic [31:0] result;
+    result = word;
+    if (!(^word))
+      result[is_status(word) ? 16 : 24] = 1'b1;
+    return result;
+  endfunction
+
   function automatic logic [31:0] repair_word(bit column, bit pair_repair, int index, int address, logic [15:0] name);
-    return {1'b0, column, pair_repair, 3'(index), 2'b00, 8'(address), name};
+    return with_parity({1'b0, column, pair_repair, 3'(index), 2'b00, 8'(address), name});
   endfunction
 
   function automatic logic [31:0] status_word(int code, int rows_used, int columns_used, logic [15:0] name);
-    return {2'b10, 3'(code), 4'(rows_used), 4'(columns_used), 3'b000, name};
+    return with_parity({2'b10, 3'(code), 4'(rows_used), 4'(columns_used), 3'b000, name});
   endfunction
 
   // Text for a message, empty unless the condition holds
