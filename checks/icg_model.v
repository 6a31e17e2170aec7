// Behavioural clock gates for Icarus, one for each ICG flavour on the restricted list.
// The kit's models gate from specify-delayed copies of their inputs, which Icarus leaves floating.

// Liberty latch_posedge_precontrol, the function of every listed flavour
module icg_latch_posedge_precontrol (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

// flavours, which differ in drive only
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, SE, CLK);
  icg_latch_posedge_precontrol gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx2_ASAP7_75t_L (output GCLK, input ENA, SE, CLK);
  icg_latch_posedge_precontrol gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx2p67DC_ASAP7_75t_L (output GCLK, input ENA, SE, CLK);
  icg_latch_posedge_precontrol gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx3_ASAP7_75t_L (output GCLK, input ENA, SE, CLK);
  icg_latch_posedge_precontrol gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx4_ASAP7_75t_L (output GCLK, input ENA, SE, CLK);
  icg_latch_posedge_precontrol gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx4DC_ASAP7_75t_L (output GCLK, input ENA, SE, CLK);
  icg_latch_posedge_precontrol gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx5_ASAP7_75t_L (output GCLK, input ENA, SE, CLK);
  icg_latch_posedge_precontrol gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx5p33DC_ASAP7_75t_L (output GCLK, input ENA, SE, CLK);
  icg_latch_posedge_precontrol gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx6p67DC_ASAP7_75t_L (output GCLK, input ENA, SE, CLK);
  icg_latch_posedge_precontrol gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx8DC_ASAP7_75t_L (output GCLK, input ENA, SE, CLK);
  icg_latch_posedge_precontrol gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  icg_latch_posedge_precontrol gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  icg_latch_posedge_precontrol gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  icg_latch_posedge_precontrol gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  icg_latch_posedge_precontrol gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  icg_latch_posedge_precontrol gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  icg_latch_posedge_precontrol gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  icg_latch_posedge_precontrol gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  icg_latch_posedge_precontrol gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  icg_latch_posedge_precontrol gate (GCLK, ENA, SE, CLK);
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  icg_latch_posedge_precontrol gate (GCLK, ENA, SE, CLK);
endmodule
