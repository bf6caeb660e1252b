`timescale 1ns/1ps

// The kit's flops and latches read delayed_ copies of their inputs, which only their specify blocks drive,
// and those are skipped in Verilator. These two models come ahead of the kit's file, whose own are then dropped.

module sg13g2_dfrbpq_1 (Q, D, RESET_B, CLK);
  output reg Q;
  input D, RESET_B, CLK;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, SCE, CLK);
  output GCLK;
  input GATE, SCE, CLK;
  reg enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
