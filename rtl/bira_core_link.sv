// Core halves of the configuration and status crossings
//
// We take the configuration when the synchronized request rises, acknowledge
// it, and keep asking for a copy from the end of our reset until one has
// arrived. A request that is up at the first edge after our reset was launched
// before that reset ended, so we acknowledge it without taking it, and take
// only requests that rise after it has fallen. The status counters travel the
// other way: on every change, and whenever the register block asks, we load
// them into a send register that stays stable while our request is up.
module bira_core_link (
  input  logic        clk,
  input  logic        rst,

  input  logic        config_req,
  input  logic        config_send_configured,
  input  logic [3:0]  config_send_sr,
  input  logic [3:0]  config_send_sc,
  input  logic [23:0] config_send_limit,
  output logic        config_ack,
  output logic        config_need,

  output logic        config_held,
  output logic [3:0]  cfg_sr,
  output logic [3:0]  cfg_sc,
  output logic [23:0] cfg_limit,

  input  logic        writer_done,
  input  logic [15:0] status_pairs,
  input  logic [15:0] status_unrepairable,
  input  logic [31:0] status_last,
  input  logic [31:0] status_cycles,
  input  logic [31:0] status_candidates,

  output logic        status_req,
  output logic [15:0] status_send_pairs,
  output logic [15:0] status_send_unrepairable,
  output logic [31:0] status_send_last,
  output logic [31:0] status_send_cycles,
  output logic [31:0] status_send_candidates,
  input  logic        status_ack,
  input  logic        status_ask
);

  // synchronizers
  logic req_sync;
  logic ack_sync;
  logic ask_sync;

  // runs through our reset, so that it shows the request at our first edge
  bira_sync u_sync_config_req (
    .clk (clk),
    .rst (1'b0),
    .d   (config_req),
    .q   (req_sync)
  );

  bira_sync u_sync_status_ack (
    .clk (clk),
    .rst (rst),
    .d   (status_ack),
    .q   (ack_sync)
  );

  bira_sync u_sync_status_ask (
    .clk (clk),
    .rst (rst),
    .d   (status_ask),
    .q   (ask_sync)
  );

  // configuration
  logic config_valid;
  logic config_armed_q;
  logic config_capture;

  assign config_capture = config_armed_q && req_sync && !config_ack;
  assign config_held = config_valid && !config_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_ack <= 1'b0;
      config_need <= 1'b0;
      config_valid <= 1'b0;
      config_armed_q <= 1'b0;
    end else if (!config_armed_q) begin
      // a request from before the end of our reset is acknowledged unread
      config_need <= 1'b1;
      if (req_sync) begin
        config_ack <= 1'b1;
      end else begin
        config_ack <= 1'b0;
        config_armed_q <= 1'b1;
      end
    end else begin
      if (config_capture) begin
        config_ack <= 1'b1;
        config_need <= 1'b0;
        config_valid <= config_send_configured;
      end else if (!req_sync) begin
        config_ack <= 1'b0;
      end
    end
  end

  // fields are used only while config_valid is set
  always_ff @(posedge clk) begin
    if (config_capture) begin
      cfg_sr <= config_send_sr;
      cfg_sc <= config_send_sc;
      cfg_limit <= config_send_limit;
    end
  end

  // status
  logic status_pending_q;
  logic status_launch;

  assign status_launch = !rst && !status_req && !ack_sync && (status_pending_q || ask_sync);

  // The writer updates its counters one edge before writer_done, so a launch
  // in that cycle already carries the change.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_pending_q <= 1'b1;
      status_req <= 1'b0;
    end else begin
      if (status_launch) begin
        status_pending_q <= 1'b0;
      end else if (writer_done) begin
        status_pending_q <= 1'b1;
      end

      if (status_launch) begin
        status_req <= 1'b1;
      end else if (ack_sync) begin
        status_req <= 1'b0;
      end
    end
  end

  // The send register has no reset and loads only at a launch, so a request
  // that the register block still sees while we are in reset keeps its data.
  always_ff @(posedge clk) begin
    if (status_launch) begin
      status_send_pairs <= status_pairs;
      status_send_unrepairable <= status_unrepairable;
      status_send_last <= status_last;
      status_send_cycles <= status_cycles;
      status_send_candidates <= status_candidates;
    end
  end

endmodule
