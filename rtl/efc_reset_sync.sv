module efc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1_q;

  sg13g2_dfrbpq_1 u_stage1 (
    .Q       (stage1_q),
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (rst_n_in)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .Q       (rst_n_out),
    .CLK     (clk),
    .D       (stage1_q),
    .RESET_B (rst_n_in)
  );

endmodule
