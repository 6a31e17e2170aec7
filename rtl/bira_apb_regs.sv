// APB registers and the pclk halves of the configuration and status crossings
//
// Every access completes in its first access cycle, so we register the reply
// in the setup cycle and apply a write at the end of the access cycle. The
// configuration goes to the core over a four-phase request/acknowledge
// handshake whenever a field is written, after our own reset and whenever the
// core says that it has no valid copy. The core's counters come back over a
// second handshake into read-only copies, which count as unavailable from the
// core's reset, and from our own, until the first transfer that the core
// launched after that reset. A counters request that is up at the first edge
// after our reset was launched before that reset ended, so we acknowledge it
// without taking it, and ask for the counters only once it has fallen.
module bira_apb_regs #(
  parameter int LANES = 8
) (
  input  logic        pclk,
  input  logic        prst,
  input  logic        prst_port,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        config_req,
  output logic        config_send_configured,
  output logic [3:0]  config_send_sr,
  output logic [3:0]  config_send_sc,
  output logic [23:0] config_send_limit,
  input  logic        config_ack,
  input  logic        config_need,

  input  logic        status_req,
  input  logic [15:0] status_send_pairs,
  input  logic [15:0] status_send_unrepairable,
  input  logic [31:0] status_send_last,
  input  logic [31:0] status_send_cycles,
  input  logic [31:0] status_send_candidates,
  output logic        status_ack,
  output logic        status_ask,

  input  logic        core_rst
);

  localparam logic [31:0] ID_VALUE = 32'h42495241;
  localparam logic [7:0] REVISION = 8'd1;

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CONFIG = 10'h001;
  localparam logic [9:0] LIMIT = 10'h002;
  localparam logic [9:0] STATUS = 10'h003;
  localparam logic [9:0] PAIRS = 10'h004;
  localparam logic [9:0] LAST = 10'h005;
  localparam logic [9:0] SEARCH_CYCLES = 10'h006;
  localparam logic [9:0] SEARCH_CANDIDATES = 10'h007;
  localparam logic [9:0] PARAMS = 10'h008;

  // synchronizers
  logic ack_sync;
  logic need_sync;
  logic status_req_sync;
  logic core_rst_sync;

  bira_sync u_sync_config_ack (
    .clk (pclk),
    .rst (prst),
    .d   (config_ack),
    .q   (ack_sync)
  );

  bira_sync u_sync_config_need (
    .clk (pclk),
    .rst (prst),
    .d   (config_need),
    .q   (need_sync)
  );

  // runs through our reset, so that it shows the request at our first edge
  bira_sync u_sync_status_req (
    .clk (pclk),
    .rst (1'b0),
    .d   (status_req),
    .q   (status_req_sync)
  );

  bira_sync u_sync_core_rst (
    .clk (pclk),
    .rst (prst),
    .d   (core_rst),
    .q   (core_rst_sync)
  );

  // registers
  logic [3:0] sr_q;
  logic [3:0] sc_q;
  logic [23:0] limit_q;
  logic configured_q;
  logic loaded_q;
  logic [15:0] pairs_q;
  logic [15:0] unrepairable_q;
  logic [31:0] last_q;
  logic [31:0] cycles_q;
  logic [31:0] candidates_q;
  logic counters_valid_q;

  // access decode
  logic [9:0] word;
  logic [3:0] write_sr;
  logic [3:0] write_sc;
  logic [7:0] write_rows_bound;
  logic [7:0] write_cols_bound;
  logic config_legal;
  logic access_end;
  logic respond;
  logic [31:0] read_value;
  logic read_error;
  logic write_error;
  logic write_config_q;
  logic write_limit_q;
  logic field_write;

  assign word = apb_paddr[11:2];
  assign write_sr = apb_pwdata[3:0];
  assign write_sc = apb_pwdata[7:4];
  assign write_rows_bound = {4'd0, write_sr} * ({4'd0, write_sc} + 8'd1);
  assign write_cols_bound = {4'd0, write_sc} * ({4'd0, write_sr} + 8'd1);
  assign config_legal = (write_sr <= 4'd8) && (write_sc <= 4'd8) && (write_rows_bound <= 8'd32) && (write_cols_bound <= 8'd32);

  assign access_end = apb_psel && apb_penable && apb_pready;
  assign respond = apb_psel && !access_end;
  assign field_write = access_end && (write_config_q || write_limit_q);

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    write_error = 1'b1;
    case (word)
      ID: read_value = ID_VALUE;
      CONFIG: begin
        read_value = {24'd0, sc_q, sr_q};
        write_error = !config_legal;
      end
      LIMIT: begin
        read_value = {8'd0, limit_q};
        write_error = 1'b0;
      end
      STATUS: read_value = {29'd0, !counters_valid_q, loaded_q && !need_sync, configured_q};
      PAIRS: begin
        read_value = {unrepairable_q, pairs_q};
        read_error = !counters_valid_q;
      end
      LAST: begin
        read_value = last_q;
        read_error = !counters_valid_q;
      end
      SEARCH_CYCLES: begin
        read_value = cycles_q;
        read_error = !counters_valid_q;
      end
      SEARCH_CANDIDATES: begin
        read_value = candidates_q;
        read_error = !counters_valid_q;
      end
      PARAMS: read_value = {16'd0, REVISION, 8'(LANES)};
      default: read_error = 1'b1;
    endcase
  end

  // reply registers
  always_ff @(posedge pclk) begin
    if (prst_port) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= respond;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      write_config_q <= 1'b0;
      write_limit_q <= 1'b0;
    end else if (respond) begin
      apb_prdata <= (apb_pwrite || read_error) ? '0 : read_value;
      apb_pslverr <= apb_pwrite ? write_error : read_error;
      write_config_q <= apb_pwrite && (word == CONFIG) && config_legal;
      write_limit_q <= apb_pwrite && (word == LIMIT);
    end
  end

  // configuration fields
  always_ff @(posedge pclk) begin
    if (prst) begin
      sr_q <= '0;
      sc_q <= '0;
      limit_q <= '0;
      configured_q <= 1'b0;
    end else if (access_end) begin
      if (write_config_q) begin
        sr_q <= apb_pwdata[3:0];
        sc_q <= apb_pwdata[7:4];
        configured_q <= 1'b1;
      end
      if (write_limit_q) begin
        limit_q <= apb_pwdata[23:0];
      end
    end
  end

  // configuration handshake
  logic config_pending_q;
  logic config_idle;
  logic config_launch;

  assign config_idle = !config_req && !ack_sync;
  assign config_launch = !prst && config_idle && (config_pending_q || need_sync);

  always_ff @(posedge pclk) begin
    if (prst) begin
      config_pending_q <= 1'b1;
      config_req <= 1'b0;
      loaded_q <= 1'b0;
    end else begin
      if (field_write) begin
        config_pending_q <= 1'b1;
      end else if (config_launch) begin
        config_pending_q <= 1'b0;
      end

      if (config_launch) begin
        config_req <= 1'b1;
      end else if (ack_sync) begin
        config_req <= 1'b0;
      end

      // LOADED also reads 0 while the core asks for a copy (see STATUS)
      if (field_write || config_launch || core_rst_sync) begin
        loaded_q <= 1'b0;
      end else if (config_req && ack_sync && !config_pending_q) begin
        loaded_q <= 1'b1;
      end
    end
  end

  // The send register has no reset and loads only at a launch, so a request
  // that the core still sees while we are in reset keeps its data.
  always_ff @(posedge pclk) begin
    if (config_launch) begin
      config_send_configured <= configured_q;
      config_send_sr <= sr_q;
      config_send_sc <= sc_q;
      config_send_limit <= limit_q;
    end
  end

  // status handshake
  logic status_armed_q;
  logic status_armed_next;
  logic status_capture;
  logic counters_valid_next;

  assign status_capture = status_armed_q && status_req_sync && !status_ack;
  assign status_armed_next = status_armed_q || !status_req_sync;
  assign counters_valid_next = !core_rst_sync && (counters_valid_q || status_capture);

  always_ff @(posedge pclk) begin
    if (prst) begin
      status_ack <= 1'b0;
      status_ask <= 1'b0;
      status_armed_q <= 1'b0;
      counters_valid_q <= 1'b0;
    end else begin
      // a request from before the end of our reset is acknowledged unread
      if (!status_armed_q) begin
        status_ack <= status_req_sync;
      end else if (status_capture) begin
        status_ack <= 1'b1;
      end else if (!status_req_sync) begin
        status_ack <= 1'b0;
      end

      status_armed_q <= status_armed_next;
      counters_valid_q <= counters_valid_next;
      status_ask <= status_armed_next && !counters_valid_next;
    end
  end

  // copies are read only while counters_valid_q is set
  always_ff @(posedge pclk) begin
    if (status_capture) begin
      pairs_q <= status_send_pairs;
      unrepairable_q <= status_send_unrepairable;
      last_q <= status_send_last;
      cycles_q <= status_send_cycles;
      candidates_q <= status_send_candidates;
    end
  end

endmodule
