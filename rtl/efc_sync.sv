module efc_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1_d;
  logic stage1_q;
  logic stage2_q;

  // a reset value of 1 is kept as an inverted 0 so that both stages stay plain reset flops
  assign stage1_d = d ^ RESET_VALUE;

  sg13g2_dfrbpq_1 u_stage1 (
    .Q       (stage1_q),
    .CLK     (clk),
    .D       (stage1_d),
    .RESET_B (rst_n)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .Q       (stage2_q),
    .CLK     (clk),
    .D       (stage1_q),
    .RESET_B (rst_n)
  );

  assign q = stage2_q ^ RESET_VALUE;

endmodule
