diff -ru a/rtl/bira_apb_regs.sv b/rtl/bira_apb_regs.sv
--- a/rtl/bira_apb_regs.sv
+++ b/rtl/bira_apb_regs.sv
@@ -44,6 +44,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h42495241;
+  localparam logic [7:0] REVISION = 8'd1;
 
   localparam logic [9:0] ID = 10'h000;
   localparam logic [9:0] CONFIG = 10'h001;
@@ -160,7 +161,7 @@
         read_value = candidates_q;
         read_error = !counters_valid_q;
       end
-      PARAMS: read_value = {24'd0, 8'(LANES)};
+      PARAMS: read_value = {16'd0, REVISION, 8'(LANES)};
       default: read_error = 1'b1;
     endcase
   end
diff -ru a/rtl/bira_result_writer.sv b/rtl/bira_result_writer.sv
--- a/rtl/bira_result_writer.sv
+++ b/rtl/bira_result_writer.sv
@@ -6,7 +6,9 @@
 // walks the 256 addresses in groups of eight, and a group's candidates are the
 // must-repair map bits plus the chosen lines of the compacted matrix that fall
 // in it. We emit the lowest candidate per cycle through a two-entry FIFO into
-// the port register, so fuse_ready only reaches the FIFO's read side.
+// the port register, so fuse_ready only reaches the FIFO's read side. Each word
+// gets its odd parity bit as it is formed, and every copy of it downstream holds
+// that bit like any other.
 module bira_result_writer (
   input  logic              clk,
   input  logic              rst,
@@ -230,10 +232,14 @@
   logic [31:0] status_word;
   logic unrepairable;
   logic status_push;
+  logic repair_parity;
+  logic status_parity;
 
   assign emit_addr = {group_q, lowest_position};
-  assign repair_word = {1'b0, column_pass, pair_pass, spare_index_q[2:0], 2'b00, emit_addr, pair_name};
-  assign status_word = {2'b10, code_q, rows_used_q, spare_index_q, 3'b000, pair_name};
+  assign repair_parity = ~^{column_pass, pair_pass, spare_index_q[2:0], emit_addr, pair_name};
+  assign status_parity = ~^{2'b10, code_q, rows_used_q, spare_index_q, pair_name};
+  assign repair_word = {1'b0, column_pass, pair_pass, spare_index_q[2:0], 1'b0, repair_parity, emit_addr, pair_name};
+  assign status_word = {2'b10, code_q, rows_used_q, spare_index_q, 2'b00, status_parity, pair_name};
   assign unrepairable = (code_q != 3'd0) && (code_q != 3'd4);
   assign status_push = (phase_q == STATUS) && fifo_room;
   assign push = emit || status_push;
@@ -324,6 +330,7 @@
       assert (!emit || (spare_index_q <= 4'd7));
       assert (!emit || !pair_pass || (spare_index_q <= 4'd6));
       assert (!push || fifo_room);
+      assert (!push || (^push_word));
       assert (!status_sent_q || (fuse_data[31:30] == 2'b10));
     end
   end
