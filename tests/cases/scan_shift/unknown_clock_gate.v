// Sixteen one-flop chains, those on clk behind an SLVT clock gate that the restricted list bans and the shift check cannot model
module bira (clk, pclk, scan_en, scan_in, scan_out);
 input clk;
 input pclk;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire gated_clk;

 ICGx1_ASAP7_75t_SL u_gate (.GCLK(gated_clk), .ENA(1'b0), .SE(scan_en), .CLK(clk));
 SDFHx1_ASAP7_75t_R u_flop_0 (.CLK(gated_clk), .D(1'b0), .QN(scan_out[0]), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R u_flop_1 (.CLK(gated_clk), .D(1'b0), .QN(scan_out[1]), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R u_flop_2 (.CLK(gated_clk), .D(1'b0), .QN(scan_out[2]), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R u_flop_3 (.CLK(gated_clk), .D(1'b0), .QN(scan_out[3]), .SE(scan_en), .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R u_flop_4 (.CLK(gated_clk), .D(1'b0), .QN(scan_out[4]), .SE(scan_en), .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R u_flop_5 (.CLK(gated_clk), .D(1'b0), .QN(scan_out[5]), .SE(scan_en), .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R u_flop_6 (.CLK(gated_clk), .D(1'b0), .QN(scan_out[6]), .SE(scan_en), .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R u_flop_7 (.CLK(gated_clk), .D(1'b0), .QN(scan_out[7]), .SE(scan_en), .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R u_flop_8 (.CLK(gated_clk), .D(1'b0), .QN(scan_out[8]), .SE(scan_en), .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_R u_flop_9 (.CLK(gated_clk), .D(1'b0), .QN(scan_out[9]), .SE(scan_en), .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_R u_flop_10 (.CLK(gated_clk), .D(1'b0), .QN(scan_out[10]), .SE(scan_en), .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_R u_flop_11 (.CLK(gated_clk), .D(1'b0), .QN(scan_out[11]), .SE(scan_en), .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_R u_flop_12 (.CLK(gated_clk), .D(1'b0), .QN(scan_out[12]), .SE(scan_en), .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_R u_flop_13 (.CLK(gated_clk), .D(1'b0), .QN(scan_out[13]), .SE(scan_en), .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_R u_flop_14 (.CLK(gated_clk), .D(1'b0), .QN(scan_out[14]), .SE(scan_en), .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_R u_flop_15 (.CLK(pclk), .D(1'b0), .QN(scan_out[15]), .SE(scan_en), .SI(scan_in[15]));
endmodule
