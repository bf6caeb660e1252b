module efc_clear_ctrl
  import efc_pkg::*;
(
  input  logic                 clk,
  input  logic                 sys_rst_n,
  input  logic                 test_enable,

  input  logic                 mark_dirty,
  input  logic                 bist_busy,

  output logic                 cl_write,
  output logic [ADDR_BITS-1:0] cl_addr,
  output logic                 bitmap_ready
);

  logic pass_clk;

  // clocked only around a pass and held open in reset
  efc_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (mark_dirty || bist_busy || cl_write || !bitmap_ready || !sys_rst_n),
    .test_enable (test_enable),
    .gated_clk   (pass_clk)
  );

  // a new mark or a running bist throws the pass away
  always_ff @(posedge pass_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      cl_write <= 1'b0;
      cl_addr <= '0;
      bitmap_ready <= 1'b0;
    end else if (mark_dirty || bist_busy) begin
      cl_write <= 1'b0;
      cl_addr <= '0;
      bitmap_ready <= 1'b0;
    end else if (cl_write) begin
      if (cl_addr == ADDR_BITS'(SET_WORDS - 1)) begin
        cl_write <= 1'b0;
        cl_addr <= '0;
        bitmap_ready <= 1'b1;
      end else begin
        cl_addr <= cl_addr + 1'b1;
      end
    end else if (!bitmap_ready) begin
      cl_write <= 1'b1;
    end
  end

endmodule
