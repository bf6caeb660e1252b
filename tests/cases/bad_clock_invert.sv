// Bad case for make bus-bench-bad: out_clk forwarded as clk, not inverted, as
// release 1.1 forwarded it. The bus then changes at the rising out_clk edge,
// and both benches must fail.
module efc_clock_invert (
  input  logic clk,
  output logic clk_n
);

  assign clk_n = clk;

endmodule
