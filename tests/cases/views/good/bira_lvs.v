module bira (apb_psel,
    clk,
    fail_ready,
    fail_valid,
    pclk,
    rst_n,
    VSS,
    VDD,
    fail_mask,
    fuse_data);
 input apb_psel;
 input clk;
 output fail_ready;
 input fail_valid;
 input pclk;
 input rst_n;
 inout VSS;
 inout VDD;
 input [1:0] fail_mask;
 output [1:0] fuse_data;

 wire net1;

 SDFHx1_ASAP7_75t_L ready_q (.CLK(clk),
    .D(fail_valid),
    .QN(net1),
    .VDD(VDD),
    .VSS(VSS));
 BUFx2_ASAP7_75t_R output1 (.A(net1),
    .Y(fail_ready),
    .VDD(VDD),
    .VSS(VSS));
 BUFx2_ASAP7_75t_R output2 (.A(net1),
    .Y(fuse_data[0]),
    .VDD(VDD),
    .VSS(VSS));
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_1 (.VDD(VDD),
    .VSS(VSS));
 FILLER_ASAP7_75t_R FILLER_0_1 (.VDD(VDD),
    .VSS(VSS));
endmodule
