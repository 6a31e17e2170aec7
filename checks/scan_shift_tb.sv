// Gate-level scan shift through every chain, lengths and inversions from the netlist trace
`timescale 1ns/1ps
module scan_shift_tb;
  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam int CLK_CHAINS = 15;
  localparam int TAIL = 8;
  localparam int MOST_CYCLES = 2 * LONGEST_CHAIN + TAIL;

  logic clk = 0;
  logic pclk = 0;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  wire fail_ready;
  wire fuse_valid;
  wire [31:0] fuse_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // shift mode with both resets released at their pins
  bira dut (
    .clk(clk), .rst_n(1'b1), .pclk(pclk), .presetn(1'b1),
    .fail_valid(1'b0), .fail_ready(fail_ready), .fail_row(8'd0),
    .fail_mask(256'd0), .fail_last(1'b0), .fail_pair(16'd0),
    .fuse_valid(fuse_valid), .fuse_ready(1'b0), .fuse_data(fuse_data),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_paddr(12'd0), .apb_pwdata(32'd0), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Both clocks run at 100 MHz, pclk a quarter period behind clk. No edges
  // coincide, so a flop on the wrong clock moves its chain by a cycle and fails.
  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 pclk = ~pclk;
  end

  // Chains to shift in this run (+chains=HEX, all by default). The others are held
  // at X, so that any path from them into a shifted chain shows as a mismatch.
  logic [15:0] selected;
  int clk_cycles;
  int pclk_cycles;

  initial begin
    if (!$value$plusargs("chains=%h", selected))
      selected = 16'hffff;
    scan_in = 'x;
  end

  // A chain of length L shifts at least 2L + TAIL cycles. Its first L outputs are
  // the unknown starting state, and the rest are the first L + TAIL bits shifted
  // in, so every flop is loaded and unloaded with compared data.
  function automatic int cycles_needed(int first, int last);
    int cycles = 0;
    for (int chain = first; chain <= last; chain++)
      if (2 * chain_length(chain) + TAIL > cycles)
        cycles = 2 * chain_length(chain) + TAIL;
    return cycles;
  endfunction

  // pattern memory and results
  logic pattern [CHAINS][MOST_CYCLES];
  int shifted [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [1:0] finished = 0;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    logic [31:0] state;
    clk_cycles = cycles_needed(0, CLK_CHAINS - 1);
    pclk_cycles = cycles_needed(CLK_CHAINS, CHAINS - 1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1357_9bdf + 32'h9e37_79b9 * (chain + 1);
      for (int cycle = 0; cycle < MOST_CYCLES; cycle++) begin
        state = xorshift(state);
        pattern[chain][cycle] = state[16];
      end
      shifted[chain] = 0;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
  end

  // The output is sampled and the next bit driven at each falling edge of the
  // chain's clock. The bit driven at cycle n - L comes out at cycle n, inverted
  // when the chain has an odd count of inverting stages.
  task automatic step(int chain, int cycle);
    int length = chain_length(chain);
    logic expected;
    if (length > 0 && cycle >= length) begin
      expected = pattern[chain][cycle - length] ^ chain_inverting(chain);
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (first_mismatch[chain] < 0)
          first_mismatch[chain] = cycle;
      end
    end
    scan_in[chain] = pattern[chain][cycle];
    shifted[chain]++;
  endtask

  // both loops start once the cycle counts are set
  initial begin
    #1;
    for (int cycle = 0; cycle < clk_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CLK_CHAINS; chain++)
        if (selected[chain])
          step(chain, cycle);
    end
    finished[0] = 1;
  end

  initial begin
    #1;
    for (int cycle = 0; cycle < pclk_cycles; cycle++) begin
      @(negedge pclk);
      if (selected[CHAINS - 1])
        step(CHAINS - 1, cycle);
    end
    finished[1] = 1;
  end

  // report
  initial begin
    int failed;
    int length;
    string clock;
    wait (finished == 2'b11);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!selected[chain])
        continue;
      clock = chain < CLK_CHAINS ? "clk " : "pclk";
      length = chain_length(chain);
      if (length == 0 || compared[chain] != shifted[chain] - length || compared[chain] < length + TAIL
          || mismatches[chain] != 0)
        failed++;
      if (mismatches[chain] != 0)
        $display("chain %2d %s length %4d shifted %4d compared %4d mismatches %4d first at cycle %0d", chain, clock,
                 length, shifted[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      else
        $display("chain %2d %s length %4d shifted %4d compared %4d mismatches %4d", chain, clock,
                 length, shifted[chain], compared[chain], mismatches[chain]);
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL (%0d of %0d chains)", failed, $countones(selected));
    $finish;
  end
endmodule
