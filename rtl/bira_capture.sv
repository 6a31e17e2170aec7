// Fail record capture
//
// We take one record per cycle, count its fails per 16-column group and check
// it against the match table of the pair's 32 most recent writes. A record
// equal to an entry on row, fail count, first and last failing column is a
// duplicate and writes nothing, and any other record writes the row stores
// from the match stage. The column list trails by one stage, in which each of
// the eight lowest fails is found within the group that the match stage
// picked for it. Every record keeps its side, so the next pair starts while
// the last record of the previous one is still in flight.
module bira_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         scan_en,

  input  logic         fail_valid,
  output logic         fail_ready,
  input  logic [7:0]   fail_row,
  input  logic [255:0] fail_mask,
  input  logic         fail_last,
  input  logic [15:0]  fail_pair,

  input  logic         capture_allowed,
  input  logic         next_side,
  input  logic         config_held,
  input  logic [3:0]   cfg_sr,
  input  logic [3:0]   cfg_sc,
  input  logic [23:0]  cfg_limit,

  output logic         capture_start,
  output logic         capture_sealed,
  output logic         capture_sealed_side,

  output logic [15:0]  pair_name_a,
  output logic [15:0]  pair_name_b,
  output logic [3:0]   pair_sr_a,
  output logic [3:0]   pair_sr_b,
  output logic [3:0]   pair_sc_a,
  output logic [3:0]   pair_sc_b,
  output logic [23:0]  pair_limit_a,
  output logic [23:0]  pair_limit_b,
  output logic [255:0] present_a,
  output logic [255:0] present_b,

  output logic         cap_we,
  output logic         cap_side,
  output logic [7:0]   cap_addr,
  output logic [127:0] cap_row_lo,
  output logic [127:0] cap_row_hi,

  output logic         cap_col_we,
  output logic         cap_col_side,
  output logic [7:0]   cap_col_addr,
  output logic [127:0] cap_col_word
);

  localparam int ENTRIES = 32;
  localparam int GROUPS = 16;
  localparam int SLOTS = 8;

  // fail count of a 16-column group
  function automatic logic [4:0] group_fails(input logic [15:0] word);
    logic [2:0] nibble [4];
    for (int n = 0; n < 4; n++)
      nibble[n] = ({2'b0, word[4*n]} + {2'b0, word[4*n+1]}) + ({2'b0, word[4*n+2]} + {2'b0, word[4*n+3]});
    return ({2'b0, nibble[0]} + {2'b0, nibble[1]}) + ({2'b0, nibble[2]} + {2'b0, nibble[3]});
  endfunction

  // slot i holds a rank of at most i within its group
  function automatic logic [2:0] rank_bits(input int slot);
    return (slot == 0) ? 3'b000 : (slot == 1) ? 3'b001 : (slot < 4) ? 3'b011 : 3'b111;
  endfunction

  // fails of two groups, saturating at eight
  function automatic logic [3:0] pair_fill(input logic [4:0] low, input logic [4:0] high);
    logic [5:0] sum;
    sum = {1'b0, low} + {1'b0, high};
    return (sum > 6'd8) ? 4'd8 : sum[3:0];
  endfunction

  // sum of two fill levels, saturating at eight
  function automatic logic [3:0] fill_sum(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] low_sum;
    low_sum = {1'b0, a[2:0]} + {1'b0, b[2:0]};
    return (a[3] || b[3] || low_sum[3]) ? 4'd8 : low_sum;
  endfunction

  function automatic logic [3:0] lowest_bit(input logic [15:0] word);
    logic [3:0] index;
    index = '0;
    for (int c = 15; c >= 0; c--)
      if (word[c])
        index = 4'(c);
    return index;
  endfunction

  function automatic logic [3:0] highest_bit(input logic [15:0] word);
    logic [3:0] index;
    index = '0;
    for (int c = 0; c < 16; c++)
      if (word[c])
        index = 4'(c);
    return index;
  endfunction

  // position of the failing column of the given rank within a group
  function automatic logic [3:0] ranked_bit(input logic [15:0] word, input logic [2:0] rank);
    logic [2:0] nibble_fails [4];
    logic [3:0] below [4];
    logic [3:0] index;
    logic [3:0] seen;
    for (int n = 0; n < 4; n++)
      nibble_fails[n] = ({2'b0, word[4*n]} + {2'b0, word[4*n+1]}) + ({2'b0, word[4*n+2]} + {2'b0, word[4*n+3]});
    below[0] = 4'd0;
    below[1] = {1'b0, nibble_fails[0]};
    below[2] = {1'b0, nibble_fails[0]} + {1'b0, nibble_fails[1]};
    below[3] = below[2] + {1'b0, nibble_fails[2]};
    index = '0;
    for (int n = 0; n < 4; n++) begin
      seen = below[n];
      for (int b = 0; b < 4; b++) begin
        if (word[4*n+b] && (seen == {1'b0, rank}))
          index = index | 4'(4*n + b);
        seen = seen + {3'b0, word[4*n+b]};
      end
    end
    return index;
  endfunction

  logic pipe_clk;
  logic pipe_enable;

  logic ready_q;
  logic in_pair_q;
  logic pair_side_q;
  logic take;
  logic take_first;
  logic take_side;
  logic in_pair_next;

  logic         b_valid;
  logic         b_first;
  logic         b_last;
  logic         b_side;
  logic [7:0]   b_row;
  logic [255:0] b_mask;
  logic [15:0]  b_pair;

  logic         s1_valid;
  logic         s1_first;
  logic         s1_last;
  logic         s1_side;
  logic [7:0]   s1_row;
  logic [255:0] s1_mask;
  logic [4:0]   s1_group_fails [GROUPS];
  logic [3:0]   s1_pair_fill [GROUPS/2];
  logic [GROUPS-1:0] s1_first_group;
  logic [GROUPS-1:0] s1_last_group;

  logic [GROUPS/2-1:0][3:0] even_fill;
  logic [4:1][GROUPS-1:0][3:0] block_fill;
  logic [GROUPS-1:0] group_failing;
  logic [GROUPS-1:0] first_group;
  logic [GROUPS-1:0] last_group;
  logic [15:0]  first_word;
  logic [15:0]  last_word;
  logic [7:0]   first_column;
  logic [7:0]   last_column;
  logic [8:0]   total_fails;

  logic         s2_valid;
  logic         s2_first;
  logic         s2_last;
  logic         s2_side;
  logic [7:0]   s2_row;
  logic [255:0] s2_mask;
  logic [8:0]   s2_fails;
  logic [GROUPS-1:0][3:0] s2_fill;
  logic [7:0]   s2_first_column;
  logic [7:0]   s2_last_column;

  logic [15:0]  group_word [GROUPS];
  logic [SLOTS-1:0][15:0] slot_word;
  logic [SLOTS-1:0][3:0] slot_group;
  logic [SLOTS-1:0][2:0] slot_rank;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_next;
  logic [ENTRIES-1:0] entry_match;
  logic [ENTRIES-1:0] entry_load;
  logic         same_as_ahead;
  logic         duplicate;
  logic         insert;
  logic         ahead_inserted;
  logic [ENTRIES-1:0] ahead_stale;
  logic         table_clk;

  logic         cap_valid;
  logic         cap_first;
  logic         cap_last;
  logic [7:0]   cap_first_column;
  logic [7:0]   cap_last_column;
  logic [ENTRIES-1:0] cap_match;
  logic         cap_same_as_ahead;
  logic [8:0]   cap_fails;
  logic [SLOTS-1:0][15:0] cap_slot_word;
  logic [SLOTS-1:0][3:0] cap_slot_group;
  logic [SLOTS-1:0][2:0] cap_slot_rank;

  logic [7:0][7:0] slot_column;

  logic         col_valid;
  logic         col_last;
  logic [8:0]   col_fails;
  logic [7:0][7:0] col_list;

  logic seal_q;
  logic seal_side_q;

  // pipeline clock gate
  assign pipe_enable = rst || take || b_valid || s1_valid || s2_valid || cap_valid || col_valid;

  bira_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // link handshake
  assign fail_ready = ready_q;
  assign take = fail_valid && ready_q;
  assign take_first = take && !in_pair_q;
  assign take_side = in_pair_q ? pair_side_q : next_side;
  assign in_pair_next = take ? !fail_last : in_pair_q;

  // Outside a pair, ready waits one cycle after a first record while the
  // sequencer moves next_side on, so capture_allowed always speaks of the side
  // that the next record will use. Ready also drops for a cycle whenever the
  // core link takes a configuration, so that no first record meets fields
  // that arrived with CONFIGURED clear.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= in_pair_next || (capture_allowed && config_held && !take_first && !capture_start);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_pair_q <= 1'b0;
    end else begin
      in_pair_q <= in_pair_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_first)
      pair_side_q <= next_side;
  end

  // pair configuration, sampled with the first record
  always_ff @(posedge pipe_clk) begin
    if (take_first && !next_side) begin
      pair_sr_a <= cfg_sr;
      pair_sc_a <= cfg_sc;
      pair_limit_a <= cfg_limit;
    end
    if (take_first && next_side) begin
      pair_sr_b <= cfg_sr;
      pair_sc_b <= cfg_sc;
      pair_limit_b <= cfg_limit;
    end
  end

  // boundary register
  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= take;
    end
  end

  always_ff @(posedge pipe_clk) begin
    b_first <= take_first;
    b_last <= fail_last;
    b_side <= take_side;
    b_row <= fail_row;
    b_mask <= fail_mask;
    b_pair <= fail_pair;
  end

  assign capture_start = b_valid && b_first;

  // pair name, from the last record
  always_ff @(posedge pipe_clk) begin
    if (b_valid && b_last && !b_side)
      pair_name_a <= b_pair;
    if (b_valid && b_last && b_side)
      pair_name_b <= b_pair;
  end

  // stage 1, group fail counts, first and last failing group
  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      group_failing[g] = b_mask[16*g +: 16] != 16'd0;
    for (int g = 0; g < GROUPS; g++) begin
      first_group[g] = group_failing[g] && ((group_failing & ((GROUPS)'(1) << g) - (GROUPS)'(1)) == '0);
      last_group[g] = group_failing[g] && ((group_failing >> g) == (GROUPS)'(1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= b_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s1_first <= b_first;
    s1_last <= b_last;
    s1_side <= b_side;
    s1_row <= b_row;
    s1_mask <= b_mask;
    s1_first_group <= first_group;
    s1_last_group <= last_group;
    for (int g = 0; g < GROUPS; g++)
      s1_group_fails[g] <= group_fails(b_mask[16*g +: 16]);
    for (int p = 0; p < GROUPS / 2; p++)
      s1_pair_fill[p] <= pair_fill(group_fails(b_mask[32*p +: 16]), group_fails(b_mask[32*p+16 +: 16]));
  end

  // stage 2, total, first and last failing column, running fill
  always_comb begin
    for (int p = 0; p < GROUPS / 2; p++)
      even_fill[p] = (s1_group_fails[2*p] > 5'd8) ? 4'd8 : s1_group_fails[2*p][3:0];
  end

  // Running fill after level d counts the fails of groups up to g within
  // their block of 2**d groups, saturating at eight. Stage 1 has added the
  // pairs already.
  for (genvar g = 0; g < GROUPS; g++) begin : fill
    if ((g & 1) == 1) begin : pair
      assign block_fill[1][g] = s1_pair_fill[g/2];
    end else begin : single
      assign block_fill[1][g] = even_fill[g/2];
    end
    for (genvar d = 1; d < 4; d++) begin : level
      if (((g >> d) & 1) == 1) begin : upper
        assign block_fill[d+1][g] = fill_sum(block_fill[d][g], block_fill[d][(g | ((1 << d) - 1)) - (1 << d)]);
      end else begin : lower
        assign block_fill[d+1][g] = block_fill[d][g];
      end
    end
  end

  always_comb begin
    logic [5:0] pair_sum [8];
    logic [6:0] quad_sum [4];
    for (int p = 0; p < 8; p++)
      pair_sum[p] = {1'b0, s1_group_fails[2*p]} + {1'b0, s1_group_fails[2*p+1]};
    for (int q = 0; q < 4; q++)
      quad_sum[q] = {1'b0, pair_sum[2*q]} + {1'b0, pair_sum[2*q+1]};
    total_fails = ({2'b0, quad_sum[0]} + {2'b0, quad_sum[1]}) + ({2'b0, quad_sum[2]} + {2'b0, quad_sum[3]});
  end

  always_comb begin
    first_word = '0;
    last_word = '0;
    first_column = '0;
    last_column = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (s1_first_group[g]) begin
        first_word = first_word | s1_mask[16*g +: 16];
        first_column[7:4] = first_column[7:4] | 4'(g);
      end
      if (s1_last_group[g]) begin
        last_word = last_word | s1_mask[16*g +: 16];
        last_column[7:4] = last_column[7:4] | 4'(g);
      end
    end
    first_column[3:0] = lowest_bit(first_word);
    last_column[3:0] = highest_bit(last_word);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_side <= s1_side;
    s2_row <= s1_row;
    s2_mask <= s1_mask;
    s2_fails <= total_fails;
    s2_fill <= block_fill[4];
    s2_first_column <= first_column;
    s2_last_column <= last_column;
  end

  // stage 3, group of each list slot (slot i lies where the running fill
  // passes i)
  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      group_word[g] = s2_mask[16*g +: 16];
  end


  for (genvar i = 0; i < SLOTS; i++) begin : slot
    logic [GROUPS-1:0] select;
    logic [15:0]       word;
    logic [3:0]        group;
    logic [2:0]        base;

    always_comb begin
      word = '0;
      group = '0;
      base = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (g == 0)
          select[g] = s2_fill[g] > 4'(i);
        else
          select[g] = (s2_fill[g-1] <= 4'(i)) && (s2_fill[g] > 4'(i));
        if (select[g]) begin
          group = group | 4'(g);
          word = word | group_word[g];
          if (g != 0)
            base = base | 3'(s2_fill[g-1]);
        end
      end
    end

    assign slot_word[i] = word;
    assign slot_group[i] = group;
    assign slot_rank[i] = (3'(i) - base) & rank_bits(i);
  end

  // stage 3, compare with the match table and with the record one stage ahead
  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic       entry_clk;
    logic [7:0] row;
    logic [8:0] fails;
    logic [7:0] first;
    logic [7:0] last;

    assign entry_match[e] = entry_valid[e]
                         && (row == s2_row)
                         && (fails == s2_fails)
                         && (first == s2_first_column)
                         && (last == s2_last_column);

    // each entry is loaded through its own clock gate
    assign entry_load[e] = insert && (cap_first ? (e == 0) : entry_next[e]);

    bira_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rst || entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row <= cap_addr;
      fails <= cap_fails;
      first <= cap_first_column;
      last <= cap_last_column;
    end
  end

  assign same_as_ahead = cap_valid
                      && (cap_addr == s2_row)
                      && (cap_fails == s2_fails)
                      && (cap_first_column == s2_first_column)
                      && (cap_last_column == s2_last_column);

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= s2_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    cap_first <= s2_first;
    cap_last <= s2_last;
    cap_side <= s2_side;
    cap_addr <= s2_row;
    cap_row_lo <= s2_mask[127:0];
    cap_row_hi <= s2_mask[255:128];
    cap_fails <= s2_fails;
    cap_first_column <= s2_first_column;
    cap_last_column <= s2_last_column;
    cap_match <= entry_match;
    cap_same_as_ahead <= same_as_ahead;
    cap_slot_word <= slot_word;
    cap_slot_group <= slot_group;
    cap_slot_rank <= slot_rank;
  end

  // Stage 4, duplicate check and row store write. The stage 3 compare saw the
  // table before the record ahead was inserted, so the slot that record took
  // is ignored and the record itself was compared directly. The pair's first
  // record clears the table and matches nothing, so that a record equal to one
  // of the previous pair is still written.
  assign duplicate = !cap_first && (((cap_match & ~ahead_stale) != '0) || (cap_same_as_ahead && ahead_inserted));
  assign insert = cap_valid && !duplicate;
  assign cap_we = insert;

  // entry_next marks, one-hot, the entry that the next record replaces
  bira_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (rst || insert),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_next <= ENTRIES'(1);
    end else if (cap_first) begin
      entry_valid <= ENTRIES'(1);
      entry_next <= ENTRIES'(2);
    end else begin
      entry_valid <= entry_valid | entry_next;
      entry_next <= {entry_next[ENTRIES-2:0], entry_next[ENTRIES-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_inserted <= 1'b0;
      ahead_stale <= '0;
    end else begin
      ahead_inserted <= insert;
      ahead_stale <= {ENTRIES{cap_valid && cap_first}} | entry_load;
    end
  end

  // present maps
  always_ff @(posedge pipe_clk) begin
    if (capture_start && !b_side)
      present_a <= '0;
    if (capture_start && b_side)
      present_b <= '0;
    if (cap_col_we && !cap_col_side)
      present_a[cap_col_addr] <= 1'b1;
    if (cap_col_we && cap_col_side)
      present_b[cap_col_addr] <= 1'b1;
  end

  // stage 4, bit of each list slot, zero beyond the fail count
  always_comb begin
    for (int i = 0; i < SLOTS; i++)
      slot_column[i] = (cap_fails > 9'(i)) ? {cap_slot_group[i], ranked_bit(cap_slot_word[i], cap_slot_rank[i])} : 8'd0;
  end

  // column store write
  always_ff @(posedge clk) begin
    if (rst) begin
      col_valid <= 1'b0;
      cap_col_we <= 1'b0;
    end else begin
      col_valid <= cap_valid;
      cap_col_we <= insert;
    end
  end

  always_ff @(posedge pipe_clk) begin
    col_last <= cap_last;
    cap_col_side <= cap_side;
    cap_col_addr <= cap_addr;
    col_fails <= cap_fails;
    col_list <= slot_column;
  end

  assign cap_col_word = {48'd0, col_list, 7'd0, col_fails};

  // seal, once the last record's writes are done
  always_ff @(posedge clk) begin
    if (rst) begin
      seal_q <= 1'b0;
    end else begin
      seal_q <= col_valid && col_last;
    end
  end

  always_ff @(posedge clk) begin
    if (col_valid)
      seal_side_q <= cap_col_side;
  end

  assign capture_sealed = seal_q;
  assign capture_sealed_side = seal_side_q;

  // link rules
  always_ff @(posedge clk) begin
    if (!rst && !rst_port) begin
      assert (!in_pair_q || ready_q)
        else $error("fail_ready low within a pair");
      assert (!take_first || capture_allowed)
        else $error("first record taken while side %0d is not free", next_side);
    end
  end

endmodule
