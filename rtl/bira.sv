// Built-in redundancy analyzer of one stack
module bira #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         fail_valid,
  output logic         fail_ready,
  input  logic [7:0]   fail_row,
  input  logic [255:0] fail_mask,
  input  logic         fail_last,
  input  logic [15:0]  fail_pair,

  output logic         fuse_valid,
  input  logic         fuse_ready,
  output logic [31:0]  fuse_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic rst;
  logic rst_port;
  logic prst;
  logic prst_port;

  bira_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .rst_port  (rst_port)
  );

  bira_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst       (prst),
    .rst_port  (prst_port)
  );

  // registers and crossings
  logic        config_req;
  logic        config_send_configured;
  logic [3:0]  config_send_sr;
  logic [3:0]  config_send_sc;
  logic [23:0] config_send_limit;
  logic        config_ack;
  logic        config_need;
  logic        config_held;
  logic [3:0]  cfg_sr;
  logic [3:0]  cfg_sc;
  logic [23:0] cfg_limit;

  logic        status_req;
  logic [15:0] status_send_pairs;
  logic [15:0] status_send_unrepairable;
  logic [31:0] status_send_last;
  logic [31:0] status_send_cycles;
  logic [31:0] status_send_candidates;
  logic        status_ack;
  logic        status_ask;

  logic        writer_done;
  logic [15:0] status_pairs;
  logic [15:0] status_unrepairable;
  logic [31:0] status_last;
  logic [31:0] status_cycles;
  logic [31:0] status_candidates;

  bira_apb_regs #(
    .LANES (LANES)
  ) u_regs (
    .pclk                     (pclk),
    .prst                     (prst),
    .prst_port                (prst_port),
    .apb_psel                 (apb_psel),
    .apb_penable              (apb_penable),
    .apb_pwrite               (apb_pwrite),
    .apb_paddr                (apb_paddr),
    .apb_pwdata               (apb_pwdata),
    .apb_prdata               (apb_prdata),
    .apb_pready               (apb_pready),
    .apb_pslverr              (apb_pslverr),
    .config_req               (config_req),
    .config_send_configured   (config_send_configured),
    .config_send_sr           (config_send_sr),
    .config_send_sc           (config_send_sc),
    .config_send_limit        (config_send_limit),
    .config_ack               (config_ack),
    .config_need              (config_need),
    .status_req               (status_req),
    .status_send_pairs        (status_send_pairs),
    .status_send_unrepairable (status_send_unrepairable),
    .status_send_last         (status_send_last),
    .status_send_cycles       (status_send_cycles),
    .status_send_candidates   (status_send_candidates),
    .status_ack               (status_ack),
    .status_ask               (status_ask),
    .core_rst                 (rst)
  );

  bira_core_link u_link (
    .clk                      (clk),
    .rst                      (rst),
    .config_req               (config_req),
    .config_send_configured   (config_send_configured),
    .config_send_sr           (config_send_sr),
    .config_send_sc           (config_send_sc),
    .config_send_limit        (config_send_limit),
    .config_ack               (config_ack),
    .config_need              (config_need),
    .config_held              (config_held),
    .cfg_sr                   (cfg_sr),
    .cfg_sc                   (cfg_sc),
    .cfg_limit                (cfg_limit),
    .writer_done              (writer_done),
    .status_pairs             (status_pairs),
    .status_unrepairable      (status_unrepairable),
    .status_last              (status_last),
    .status_cycles            (status_cycles),
    .status_candidates        (status_candidates),
    .status_req               (status_req),
    .status_send_pairs        (status_send_pairs),
    .status_send_unrepairable (status_send_unrepairable),
    .status_send_last         (status_send_last),
    .status_send_cycles       (status_send_cycles),
    .status_send_candidates   (status_send_candidates),
    .status_ack               (status_ack),
    .status_ask               (status_ask)
  );

  // sequencer
  logic       capture_allowed;
  logic       next_side;
  logic       capture_start;
  logic       capture_sealed;
  logic       capture_sealed_side;
  logic       adj_start;
  logic       adj_side;
  logic       adj_done;
  logic       merge_start;
  logic       merge_side;
  logic       musts_done;
  logic       fill_start;
  logic       fill_done;
  logic       search_done;
  logic       writer_start;
  logic [2:0] side_state_a;
  logic [2:0] side_state_b;

  bira_sequencer u_sequencer (
    .clk                 (clk),
    .rst                 (rst),
    .capture_start       (capture_start),
    .capture_sealed      (capture_sealed),
    .capture_sealed_side (capture_sealed_side),
    .adj_done            (adj_done),
    .musts_done          (musts_done),
    .fill_done           (fill_done),
    .search_done         (search_done),
    .writer_done         (writer_done),
    .capture_allowed     (capture_allowed),
    .next_side           (next_side),
    .adj_start           (adj_start),
    .adj_side            (adj_side),
    .merge_start         (merge_start),
    .merge_side          (merge_side),
    .fill_start          (fill_start),
    .writer_start        (writer_start),
    .side_state_a        (side_state_a),
    .side_state_b        (side_state_b)
  );

  // capture
  logic [15:0]  pair_name_a;
  logic [15:0]  pair_name_b;
  logic [3:0]   pair_sr_a;
  logic [3:0]   pair_sr_b;
  logic [3:0]   pair_sc_a;
  logic [3:0]   pair_sc_b;
  logic [23:0]  pair_limit_a;
  logic [23:0]  pair_limit_b;
  logic [255:0] present_a;
  logic [255:0] present_b;
  logic         cap_we;
  logic         cap_side;
  logic [7:0]   cap_addr;
  logic [127:0] cap_row_lo;
  logic [127:0] cap_row_hi;
  logic         cap_col_we;
  logic         cap_col_side;
  logic [7:0]   cap_col_addr;
  logic [127:0] cap_col_word;

  bira_capture u_capture (
    .clk                 (clk),
    .rst                 (rst),
    .rst_port            (rst_port),
    .scan_en             (scan_en),
    .fail_valid          (fail_valid),
    .fail_ready          (fail_ready),
    .fail_row            (fail_row),
    .fail_mask           (fail_mask),
    .fail_last           (fail_last),
    .fail_pair           (fail_pair),
    .capture_allowed     (capture_allowed),
    .next_side           (next_side),
    .config_held         (config_held),
    .cfg_sr              (cfg_sr),
    .cfg_sc              (cfg_sc),
    .cfg_limit           (cfg_limit),
    .capture_start       (capture_start),
    .capture_sealed      (capture_sealed),
    .capture_sealed_side (capture_sealed_side),
    .pair_name_a         (pair_name_a),
    .pair_name_b         (pair_name_b),
    .pair_sr_a           (pair_sr_a),
    .pair_sr_b           (pair_sr_b),
    .pair_sc_a           (pair_sc_a),
    .pair_sc_b           (pair_sc_b),
    .pair_limit_a        (pair_limit_a),
    .pair_limit_b        (pair_limit_b),
    .present_a           (present_a),
    .present_b           (present_b),
    .cap_we              (cap_we),
    .cap_side            (cap_side),
    .cap_addr            (cap_addr),
    .cap_row_lo          (cap_row_lo),
    .cap_row_hi          (cap_row_hi),
    .cap_col_we          (cap_col_we),
    .cap_col_side        (cap_col_side),
    .cap_col_addr        (cap_col_addr),
    .cap_col_word        (cap_col_word)
  );

  // adjacency and merge requests to the stores
  logic         adjacency_read;
  logic [7:0]   adjacency_read_addr;
  logic         adjacency_write;
  logic [7:0]   adjacency_write_addr;
  logic [63:0]  adjacency_write_data;
  logic         merge_line_read;
  logic [7:0]   merge_line_addr;
  logic         merge_col_read;
  logic [7:0]   merge_col_addr;

  // side A stores
  logic         row_lo_ce_a;
  logic         row_lo_we_a;
  logic [7:0]   row_lo_addr_a;
  logic [127:0] row_lo_wdata_a;
  logic [127:0] row_lo_rdata_a;
  logic         row_hi_ce_a;
  logic         row_hi_we_a;
  logic [7:0]   row_hi_addr_a;
  logic [127:0] row_hi_wdata_a;
  logic [127:0] row_hi_rdata_a;
  logic         col_ce_a;
  logic         col_we_a;
  logic [7:0]   col_addr_a;
  logic [127:0] col_wdata_a;
  logic [127:0] col_rdata_a;
  logic         adj_ce_a;
  logic         adj_we_a;
  logic [7:0]   adj_addr_a;
  logic [63:0]  adj_wdata_a;
  logic [63:0]  adj_rdata_a;

  bira_store_mux #(
    .SIDE (1'b0)
  ) u_store_mux_a (
    .clk                  (clk),
    .rst                  (rst),
    .side_state           (side_state_a),
    .cap_we               (cap_we),
    .cap_side             (cap_side),
    .cap_addr             (cap_addr),
    .cap_row_lo           (cap_row_lo),
    .cap_row_hi           (cap_row_hi),
    .cap_col_we           (cap_col_we),
    .cap_col_side         (cap_col_side),
    .cap_col_addr         (cap_col_addr),
    .cap_col_word         (cap_col_word),
    .adjacency_read       (adjacency_read),
    .adjacency_read_addr  (adjacency_read_addr),
    .adjacency_write      (adjacency_write),
    .adjacency_write_addr (adjacency_write_addr),
    .adjacency_write_data (adjacency_write_data),
    .merge_line_read      (merge_line_read),
    .merge_line_addr      (merge_line_addr),
    .merge_col_read       (merge_col_read),
    .merge_col_addr       (merge_col_addr),
    .row_lo_ce            (row_lo_ce_a),
    .row_lo_we            (row_lo_we_a),
    .row_lo_addr          (row_lo_addr_a),
    .row_lo_wdata         (row_lo_wdata_a),
    .row_hi_ce            (row_hi_ce_a),
    .row_hi_we            (row_hi_we_a),
    .row_hi_addr          (row_hi_addr_a),
    .row_hi_wdata         (row_hi_wdata_a),
    .col_ce               (col_ce_a),
    .col_we               (col_we_a),
    .col_addr             (col_addr_a),
    .col_wdata            (col_wdata_a),
    .adj_ce               (adj_ce_a),
    .adj_we               (adj_we_a),
    .adj_addr             (adj_addr_a),
    .adj_wdata            (adj_wdata_a)
  );

  bira_sram_256x128 u_row_a0 (
    .clk   (clk),
    .ce    (row_lo_ce_a),
    .we    (row_lo_we_a),
    .addr  (row_lo_addr_a),
    .wdata (row_lo_wdata_a),
    .rdata (row_lo_rdata_a)
  );

  bira_sram_256x128 u_row_a1 (
    .clk   (clk),
    .ce    (row_hi_ce_a),
    .we    (row_hi_we_a),
    .addr  (row_hi_addr_a),
    .wdata (row_hi_wdata_a),
    .rdata (row_hi_rdata_a)
  );

  bira_sram_256x128 u_col_a (
    .clk   (clk),
    .ce    (col_ce_a),
    .we    (col_we_a),
    .addr  (col_addr_a),
    .wdata (col_wdata_a),
    .rdata (col_rdata_a)
  );

  bira_sram_256x64 u_adj_a (
    .clk   (clk),
    .ce    (adj_ce_a),
    .we    (adj_we_a),
    .addr  (adj_addr_a),
    .wdata (adj_wdata_a),
    .rdata (adj_rdata_a)
  );

  // side B stores
  logic         row_lo_ce_b;
  logic         row_lo_we_b;
  logic [7:0]   row_lo_addr_b;
  logic [127:0] row_lo_wdata_b;
  logic [127:0] row_lo_rdata_b;
  logic         row_hi_ce_b;
  logic         row_hi_we_b;
  logic [7:0]   row_hi_addr_b;
  logic [127:0] row_hi_wdata_b;
  logic [127:0] row_hi_rdata_b;
  logic         col_ce_b;
  logic         col_we_b;
  logic [7:0]   col_addr_b;
  logic [127:0] col_wdata_b;
  logic [127:0] col_rdata_b;
  logic         adj_ce_b;
  logic         adj_we_b;
  logic [7:0]   adj_addr_b;
  logic [63:0]  adj_wdata_b;
  logic [63:0]  adj_rdata_b;

  bira_store_mux #(
    .SIDE (1'b1)
  ) u_store_mux_b (
    .clk                  (clk),
    .rst                  (rst),
    .side_state           (side_state_b),
    .cap_we               (cap_we),
    .cap_side             (cap_side),
    .cap_addr             (cap_addr),
    .cap_row_lo           (cap_row_lo),
    .cap_row_hi           (cap_row_hi),
    .cap_col_we           (cap_col_we),
    .cap_col_side         (cap_col_side),
    .cap_col_addr         (cap_col_addr),
    .cap_col_word         (cap_col_word),
    .adjacency_read       (adjacency_read),
    .adjacency_read_addr  (adjacency_read_addr),
    .adjacency_write      (adjacency_write),
    .adjacency_write_addr (adjacency_write_addr),
    .adjacency_write_data (adjacency_write_data),
    .merge_line_read      (merge_line_read),
    .merge_line_addr      (merge_line_addr),
    .merge_col_read       (merge_col_read),
    .merge_col_addr       (merge_col_addr),
    .row_lo_ce            (row_lo_ce_b),
    .row_lo_we            (row_lo_we_b),
    .row_lo_addr          (row_lo_addr_b),
    .row_lo_wdata         (row_lo_wdata_b),
    .row_hi_ce            (row_hi_ce_b),
    .row_hi_we            (row_hi_we_b),
    .row_hi_addr          (row_hi_addr_b),
    .row_hi_wdata         (row_hi_wdata_b),
    .col_ce               (col_ce_b),
    .col_we               (col_we_b),
    .col_addr             (col_addr_b),
    .col_wdata            (col_wdata_b),
    .adj_ce               (adj_ce_b),
    .adj_we               (adj_we_b),
    .adj_addr             (adj_addr_b),
    .adj_wdata            (adj_wdata_b)
  );

  bira_sram_256x128 u_row_b0 (
    .clk   (clk),
    .ce    (row_lo_ce_b),
    .we    (row_lo_we_b),
    .addr  (row_lo_addr_b),
    .wdata (row_lo_wdata_b),
    .rdata (row_lo_rdata_b)
  );

  bira_sram_256x128 u_row_b1 (
    .clk   (clk),
    .ce    (row_hi_ce_b),
    .we    (row_hi_we_b),
    .addr  (row_hi_addr_b),
    .wdata (row_hi_wdata_b),
    .rdata (row_hi_rdata_b)
  );

  bira_sram_256x128 u_col_b (
    .clk   (clk),
    .ce    (col_ce_b),
    .we    (col_we_b),
    .addr  (col_addr_b),
    .wdata (col_wdata_b),
    .rdata (col_rdata_b)
  );

  bira_sram_256x64 u_adj_b (
    .clk   (clk),
    .ce    (adj_ce_b),
    .we    (adj_we_b),
    .addr  (adj_addr_b),
    .wdata (adj_wdata_b),
    .rdata (adj_rdata_b)
  );

  // adjacency pass
  logic [127:0] row_pair;
  logic [127:0] col_pair;
  logic [8:0]   line_count;

  bira_adjacency u_adjacency (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .adj_start            (adj_start),
    .adj_side             (adj_side),
    .present_a            (present_a),
    .present_b            (present_b),
    .adjacency_read       (adjacency_read),
    .adjacency_read_addr  (adjacency_read_addr),
    .row_lo_rdata_a       (row_lo_rdata_a),
    .row_lo_rdata_b       (row_lo_rdata_b),
    .row_hi_rdata_a       (row_hi_rdata_a),
    .row_hi_rdata_b       (row_hi_rdata_b),
    .col_fails_a          (col_rdata_a[8:0]),
    .col_fails_b          (col_rdata_b[8:0]),
    .adjacency_write      (adjacency_write),
    .adjacency_write_addr (adjacency_write_addr),
    .adjacency_write_data (adjacency_write_data),
    .adj_done             (adj_done),
    .row_pair             (row_pair),
    .col_pair             (col_pair),
    .line_count           (line_count)
  );

  // merge, must-repair and compaction
  logic               mat_we;
  logic [4:0]         mat_row;
  logic [31:0]        mat_data;
  logic [5:0]         mat_rows;
  logic [5:0]         mat_cols;
  logic [31:0]        mat_row_cost;
  logic [31:0]        mat_col_cost;
  logic [3:0]         mat_sr_left;
  logic [3:0]         mat_sc_left;
  logic [23:0]        mat_limit;
  logic [2:0]         mat_code;
  logic [255:0]       must_row_map;
  logic [255:0]       must_col_map;
  logic [127:0]       table_row_pair;
  logic [127:0]       table_col_pair;
  logic [31:0][7:0]   row_line_addr;
  logic [31:0][7:0]   col_line_addr;
  logic [15:0]        pair_name;

  bira_merge u_merge (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .merge_start     (merge_start),
    .merge_side      (merge_side),
    .musts_done      (musts_done),
    .fill_start      (fill_start),
    .fill_done       (fill_done),
    .adj_row_pair    (row_pair),
    .adj_col_pair    (col_pair),
    .adj_line_count  (line_count),
    .pair_name_a     (pair_name_a),
    .pair_name_b     (pair_name_b),
    .pair_sr_a       (pair_sr_a),
    .pair_sr_b       (pair_sr_b),
    .pair_sc_a       (pair_sc_a),
    .pair_sc_b       (pair_sc_b),
    .pair_limit_a    (pair_limit_a),
    .pair_limit_b    (pair_limit_b),
    .merge_line_read (merge_line_read),
    .merge_line_addr (merge_line_addr),
    .merge_col_read  (merge_col_read),
    .merge_col_addr  (merge_col_addr),
    .line_rdata_a    (adj_rdata_a[17:0]),
    .line_rdata_b    (adj_rdata_b[17:0]),
    .col_list_a      (col_rdata_a[79:16]),
    .col_list_b      (col_rdata_b[79:16]),
    .col_fails_a     (col_rdata_a[3:0]),
    .col_fails_b     (col_rdata_b[3:0]),
    .mat_we          (mat_we),
    .mat_row         (mat_row),
    .mat_data        (mat_data),
    .mat_rows        (mat_rows),
    .mat_cols        (mat_cols),
    .mat_row_cost    (mat_row_cost),
    .mat_col_cost    (mat_col_cost),
    .mat_sr_left     (mat_sr_left),
    .mat_sc_left     (mat_sc_left),
    .mat_limit       (mat_limit),
    .mat_code        (mat_code),
    .must_row_map    (must_row_map),
    .must_col_map    (must_col_map),
    .row_pair        (table_row_pair),
    .col_pair        (table_col_pair),
    .row_line_addr   (row_line_addr),
    .col_line_addr   (col_line_addr),
    .pair_name       (pair_name),
    .must_rows_used  (),
    .must_cols_used  (),
    .pair_sr         (),
    .pair_sc         ()
  );

  // fail matrix and search
  logic [31:0][31:0] matrix;
  logic [31:0]       row_cost;
  logic [31:0]       col_cost;
  logic [3:0]        rows_left;
  logic [3:0]        cols_left;
  logic [2:0]        result_code;
  logic [31:0]       result_rows;
  logic [31:0]       result_cols;
  logic [31:0]       search_cycles;
  logic [31:0]       search_candidates;

  bira_fail_matrix u_matrix (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .mat_we       (mat_we),
    .mat_row      (mat_row),
    .mat_data     (mat_data),
    .fill_done    (fill_done),
    .mat_row_cost (mat_row_cost),
    .mat_col_cost (mat_col_cost),
    .mat_sr_left  (mat_sr_left),
    .mat_sc_left  (mat_sc_left),
    .matrix       (matrix),
    .row_cost     (row_cost),
    .col_cost     (col_cost),
    .rows_left    (rows_left),
    .cols_left    (cols_left)
  );

  bira_search #(
    .LANES (LANES)
  ) u_search (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .fill_done         (fill_done),
    .mat_rows          (mat_rows),
    .mat_limit         (mat_limit),
    .mat_code          (mat_code),
    .matrix            (matrix),
    .row_cost          (row_cost),
    .col_cost          (col_cost),
    .rows_left         (rows_left),
    .cols_left         (cols_left),
    .writer_start      (writer_start),
    .search_done       (search_done),
    .result_code       (result_code),
    .result_rows       (result_rows),
    .result_cols       (result_cols),
    .result_row_cost   (),
    .result_col_cost   (),
    .search_cycles     (search_cycles),
    .search_candidates (search_candidates)
  );

  // fuse words
  bira_result_writer u_writer (
    .clk                 (clk),
    .rst                 (rst),
    .rst_port            (rst_port),
    .writer_start        (writer_start),
    .result_code         (result_code),
    .result_rows         (result_rows),
    .result_cols         (result_cols),
    .search_cycles       (search_cycles),
    .search_candidates   (search_candidates),
    .must_row_map        (must_row_map),
    .must_col_map        (must_col_map),
    .row_pair            (table_row_pair),
    .col_pair            (table_col_pair),
    .row_line_addr       (row_line_addr),
    .col_line_addr       (col_line_addr),
    .pair_name           (pair_name),
    .fuse_valid          (fuse_valid),
    .fuse_ready          (fuse_ready),
    .fuse_data           (fuse_data),
    .writer_done         (writer_done),
    .status_pairs        (status_pairs),
    .status_unrepairable (status_unrepairable),
    .status_last         (status_last),
    .status_cycles       (status_cycles),
    .status_candidates   (status_candidates)
  );

  // The flow stitches the scan chains.
  assign scan_out = '0;

endmodule
