module efc_clock_invert (
  input  logic clk,
  output logic clk_n
);

  sg13g2_inv_8 u_cell (
    .Y (clk_n),
    .A (clk)
  );

endmodule
