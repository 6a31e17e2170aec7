// Port list for the views check's own cases, in the form of the bira top
module bira (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       fail_valid,
  input  logic [1:0] fail_mask,
  output logic       fail_ready,
  output logic [1:0] fuse_data,
  input  logic       apb_psel
);
endmodule
