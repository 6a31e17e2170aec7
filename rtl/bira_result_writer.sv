// Fuse word writer
//
// At writer_start we latch the search result, then scan the repaired lines in
// four passes (row pairs, single rows, column pairs, single columns) and close
// with the status word, whose transfer at the port ends the pair. Each pass
// walks the 256 addresses in groups of eight, and a group's candidates are the
// must-repair map bits plus the chosen lines of the compacted matrix that fall
// in it. We emit the lowest candidate per cycle through a two-entry FIFO into
// the port register, so fuse_ready only reaches the FIFO's read side. Each word
// gets its odd parity bit as it is formed, and every copy of it downstream holds
// that bit like any other.
module bira_result_writer (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_port,

  input  logic              writer_start,
  input  logic [2:0]        result_code,
  input  logic [31:0]       result_rows,
  input  logic [31:0]       result_cols,
  input  logic [31:0]       search_cycles,
  input  logic [31:0]       search_candidates,

  input  logic [255:0]      must_row_map,
  input  logic [255:0]      must_col_map,
  input  logic [127:0]      row_pair,
  input  logic [127:0]      col_pair,
  input  logic [31:0][7:0]  row_line_addr,
  input  logic [31:0][7:0]  col_line_addr,
  input  logic [15:0]       pair_name,

  output logic              fuse_valid,
  input  logic              fuse_ready,
  output logic [31:0]       fuse_data,

  output logic              writer_done,
  output logic [15:0]       status_pairs,
  output logic [15:0]       status_unrepairable,
  output logic [31:0]       status_last,
  output logic [31:0]       status_cycles,
  output logic [31:0]       status_candidates
);

  typedef enum logic [2:0] {
    IDLE,
    ROW_PAIRS,
    ROW_SINGLES,
    COL_PAIRS,
    COL_SINGLES,
    STATUS
  } phase_t;

  localparam int GROUP = 8;
  localparam int GROUPS = 256 / GROUP;

  phase_t phase_q;
  logic [2:0] code_q;
  logic [31:0] rows_q;
  logic [31:0] cols_q;
  logic [31:0] cycles_q;
  logic [31:0] candidates_q;

  logic [GROUP-1:0] group_bits_q;
  logic [4:0] group_q;
  logic [GROUP-1:0] next_bits_q;
  logic [4:0] next_group_q;
  logic next_valid_q;
  logic [4:0] build_group_q;
  logic build_more_q;
  logic [3:0] spare_index_q;
  logic [3:0] rows_used_q;

  logic fifo_room;
  logic push;
  logic [31:0] push_word;

  // latched search result
  always_ff @(posedge clk) begin
    if (writer_start) begin
      code_q <= result_code;
      rows_q <= result_rows;
      cols_q <= result_cols;
      cycles_q <= search_cycles;
      candidates_q <= search_candidates;
    end
  end

  // group candidates, built one cycle ahead of their use
  logic column_pass;
  logic pair_pass;
  logic [255:0] must_map;
  logic [127:0] pair_map;
  logic [31:0] chosen_lines;
  logic [31:0][7:0] line_addr;
  logic [GROUP-1:0] must_slice;
  logic [GROUP-1:0] pair_slice;
  logic [GROUP-1:0] chosen_slice;
  logic [GROUP-1:0] repaired_slice;
  logic [GROUP-1:0] group_build;

  assign column_pass = (phase_q == COL_PAIRS) || (phase_q == COL_SINGLES);
  assign pair_pass = (phase_q == ROW_PAIRS) || (phase_q == COL_PAIRS);
  assign must_map = column_pass ? must_col_map : must_row_map;
  assign pair_map = column_pass ? col_pair : row_pair;
  assign chosen_lines = column_pass ? cols_q : rows_q;
  assign line_addr = column_pass ? col_line_addr : row_line_addr;
  assign must_slice = must_map[GROUP*build_group_q +: GROUP];

  logic [31:0] line_in_group;
  logic [GROUP-1:0][31:0] line_at;

  for (genvar i = 0; i < 32; i++) begin : g_line
    assign line_in_group[i] = chosen_lines[i] && (line_addr[i][7:3] == build_group_q);
    for (genvar j = 0; j < GROUP; j++) begin : g_position
      assign line_at[j][i] = line_in_group[i] && (line_addr[i][2:0] == 3'(j));
    end
  end

  for (genvar j = 0; j < GROUP; j++) begin : g_slice
    assign pair_slice[j] = pair_map[(GROUP/2)*build_group_q + j/2];
    assign chosen_slice[j] = |line_at[j];
  end

  // A pair line sits at its even address and its must-repair map has both
  // bits set, so the odd bit is dropped in the pair passes.
  assign repaired_slice = must_slice | chosen_slice;
  assign group_build = pair_pass ? (repaired_slice & pair_slice & {(GROUP/2){2'b01}}) : (repaired_slice & ~pair_slice);

  // lowest candidate of the group
  logic [GROUP-1:0] lowest;
  logic [2:0] lowest_position;
  logic [GROUP-1:0] group_left;
  logic scanning;
  logic emit;
  logic advance;
  logic build;
  logic pass_end;

  always_comb begin
    for (int j = 0; j < GROUP; j++) begin
      lowest[j] = group_bits_q[j] && ((group_bits_q & GROUP'((1 << j) - 1)) == '0);
    end
  end

  always_comb begin
    lowest_position = '0;
    for (int j = 0; j < GROUP; j++) begin
      if (lowest[j]) begin
        lowest_position = lowest_position | 3'(j);
      end
    end
  end

  assign scanning = (phase_q != IDLE) && (phase_q != STATUS);
  assign emit = scanning && (group_bits_q != '0) && fifo_room;
  assign group_left = emit ? (group_bits_q & ~lowest) : group_bits_q;
  assign advance = scanning && (group_left == '0);
  assign build = scanning && build_more_q && (!next_valid_q || advance);
  assign pass_end = advance && !next_valid_q && !build_more_q;

  // scan and spare numbering
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= IDLE;
      group_bits_q <= '0;
      group_q <= '0;
      next_bits_q <= '0;
      next_group_q <= '0;
      next_valid_q <= 1'b0;
      build_group_q <= '0;
      build_more_q <= 1'b0;
      spare_index_q <= '0;
      rows_used_q <= '0;
    end else if (writer_start) begin
      if ((result_code == 3'd0) || (result_code == 3'd4)) begin
        phase_q <= ROW_PAIRS;
      end else begin
        phase_q <= STATUS;
      end
      group_bits_q <= '0;
      next_valid_q <= 1'b0;
      build_group_q <= '0;
      build_more_q <= 1'b1;
      spare_index_q <= '0;
      rows_used_q <= '0;
    end else begin
      if (emit) begin
        spare_index_q <= spare_index_q + (pair_pass ? 4'd2 : 4'd1);
      end

      if (advance) begin
        group_bits_q <= next_valid_q ? next_bits_q : '0;
        group_q <= next_group_q;
      end else begin
        group_bits_q <= group_left;
      end

      if (build) begin
        next_bits_q <= group_build;
        next_group_q <= build_group_q;
        next_valid_q <= 1'b1;
        build_group_q <= build_group_q + 5'd1;
        build_more_q <= (build_group_q != 5'(GROUPS - 1));
      end else if (advance) begin
        next_valid_q <= 1'b0;
      end

      if (pass_end) begin
        build_group_q <= '0;
        build_more_q <= 1'b1;
        case (phase_q)
          ROW_PAIRS: phase_q <= ROW_SINGLES;
          ROW_SINGLES: phase_q <= COL_PAIRS;
          COL_PAIRS: phase_q <= COL_SINGLES;
          default: phase_q <= STATUS;
        endcase
        if (phase_q == ROW_SINGLES) begin
          rows_used_q <= spare_index_q + (emit ? 4'd1 : 4'd0);
          spare_index_q <= '0;
        end
      end

      if (phase_q == STATUS && fifo_room) begin
        phase_q <= IDLE;
      end
    end
  end

  // words
  logic [7:0] emit_addr;
  logic [31:0] repair_word;
  logic [31:0] status_word;
  logic unrepairable;
  logic status_push;
  logic repair_parity;
  logic status_parity;

  assign emit_addr = {group_q, lowest_position};
  assign repair_parity = ~^{column_pass, pair_pass, spare_index_q[2:0], emit_addr, pair_name};
  assign status_parity = ~^{2'b10, code_q, rows_used_q, spare_index_q, pair_name};
  assign repair_word = {1'b0, column_pass, pair_pass, spare_index_q[2:0], 1'b0, repair_parity, emit_addr, pair_name};
  assign status_word = {2'b10, code_q, rows_used_q, spare_index_q, 2'b00, status_parity, pair_name};
  assign unrepairable = (code_q != 3'd0) && (code_q != 3'd4);
  assign status_push = (phase_q == STATUS) && fifo_room;
  assign push = emit || status_push;
  assign push_word = emit ? repair_word : status_word;

  // status counters
  // A pair counts as reported when its status word leaves the port. Nothing
  // follows it into the FIFO before the next writer_start, so fuse_data still
  // holds it in the cycle after the transfer.
  logic status_sent_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_sent_q <= 1'b0;
      writer_done <= 1'b0;
      status_pairs <= '0;
      status_unrepairable <= '0;
      status_last <= '0;
      status_cycles <= '0;
      status_candidates <= '0;
    end else begin
      status_sent_q <= fuse_valid && fuse_ready && (fuse_data[31:30] == 2'b10);
      writer_done <= status_sent_q;
      if (status_sent_q) begin
        status_pairs <= status_pairs + 16'd1;
        status_unrepairable <= status_unrepairable + {15'd0, unrepairable};
        status_last <= fuse_data;
        status_cycles <= cycles_q;
        status_candidates <= candidates_q;
      end
    end
  end

  // word FIFO
  logic [31:0] fifo_word_q [2];
  logic [1:0] write_pointer_q;
  logic [1:0] read_pointer_q;
  logic fifo_filled;
  logic pop;
  logic load;

  assign fifo_filled = (write_pointer_q != read_pointer_q);
  assign fifo_room = (write_pointer_q[0] != read_pointer_q[0]) || (write_pointer_q[1] == read_pointer_q[1]);
  assign load = !fuse_valid || fuse_ready;
  assign pop = load && fifo_filled;

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_word_q[write_pointer_q[0]] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (rst_port) begin
      fuse_valid <= 1'b0;
    end else if (load) begin
      fuse_valid <= fifo_filled;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fuse_data <= '0;
    end else if (pop) begin
      fuse_data <= fifo_word_q[read_pointer_q[0]];
    end
  end

  // writer invariants
  always @(posedge clk) begin
    if (!rst) begin
      assert (!writer_start || (phase_q == IDLE));
      assert (!emit || (spare_index_q <= 4'd7));
      assert (!emit || !pair_pass || (spare_index_q <= 4'd6));
      assert (!push || fifo_room);
      assert (!push || (^push_word));
      assert (!status_sent_q || (fuse_data[31:30] == 2'b10));
    end
  end

endmodule
