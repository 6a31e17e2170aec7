module bira (apb_psel,
    clk,
    fail_ready,
    fail_valid,
    pclk,
    rst_n,
    fail_mask,
    fuse_data);
 input apb_psel;
 input clk;
 output fail_ready;
 input fail_valid;
 input pclk;
 input rst_n;
 input [1:0] fail_mask;
 output [1:0] fuse_data;

 wire net1;

 SDFHx1_ASAP7_75t_L ready_q (.CLK(clk),
    .D(fail_valid),
    .QN(net1));
 BUFx2_ASAP7_75t_R output1 (.A(net1),
    .Y(fail_ready));
 BUFx2_ASAP7_75t_R output2 (.A(net1),
    .Y(fuse_data[0]));
endmodule
