module kolyma_efc (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input scan_in;
  output scan_out;

  wire core_clk, core_rst_n, core_test_mode, core_scan_en, core_scan_in, core_scan_out;
  wire test_se, clk_root, clk_a, clk_b1, clk_b, clk_gated;
  wire tie_hi, tie_lo, sync_q, sys_rst_n, scan_link;
  wire q0, q1, q2, q3, q4, q5, q6, q7;
  wire d0, d1, d2, d3, d4, d5, d6, d7;

  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  sg13g2_IOPadIn u_pad_scan_in (.pad(scan_in), .p2c(core_scan_in));
  sg13g2_IOPadOut16mA u_pad_scan_out (.c2p(core_scan_out), .pad(scan_out));
  bondpad_70x70 IO_BOND_u_pad_scan_out (.pad(scan_out));

  sg13g2_and2_1 u_test_se (.A(core_test_mode), .B(core_scan_en), .X(test_se));
  sg13g2_tiehi u_tie_hi (.L_HI(tie_hi));
  sg13g2_tielo u_tie_lo (.L_LO(tie_lo));

  sg13g2_buf_8 clkbuf_0_clk (.A(core_clk), .X(clk_root));
  sg13g2_buf_4 clkbuf_1_0_clk (.A(clk_root), .X(clk_a));
  sg13g2_buf_4 clkbuf_1_1_clk (.A(clk_root), .X(clk_b1));
  sg13g2_buf_4 clkbuf_2_1_clk (.A(clk_b1), .X(clk_b));
  sg13g2_slgcp_1 u_clock_gate (.GCLK(clk_gated), .GATE(q1), .CLK(clk_b), .SCE(test_se));

  sg13g2_sdfrbpq_1 u_sync_sys_stage1 (.Q(sync_q), .CLK(clk_a), .D(tie_hi), .RESET_B(core_rst_n), .SCD(tie_lo), .SCE(tie_lo));
  sg13g2_sdfrbpq_1 u_sync_sys_stage2 (.Q(sys_rst_n), .CLK(clk_a), .D(sync_q), .RESET_B(core_rst_n), .SCD(tie_lo), .SCE(tie_lo));

  sg13g2_inv_1 u_d0 (.A(q7), .Y(d0));
  sg13g2_xor2_1 u_d1 (.A(q0), .B(q7), .X(d1));
  sg13g2_xor2_1 u_d2 (.A(q1), .B(q6), .X(d2));
  sg13g2_nand2_1 u_d3 (.A(q2), .B(q5), .Y(d3));
  sg13g2_nor2_1 u_d4 (.A(q3), .B(q0), .Y(d4));
  sg13g2_xnor2_1 u_d5 (.A(q4), .B(q2), .Y(d5));
  sg13g2_and2_1 u_d6 (.A(q5), .B(q3), .X(d6));
  sg13g2_or2_1 u_d7 (.A(q6), .B(q4), .X(d7));

  sg13g2_sdfrbpq_1 u_flop0 (.Q(q0), .CLK(clk_a), .D(d0), .RESET_B(sys_rst_n), .SCD(core_scan_in), .SCE(test_se));
  sg13g2_sdfrbpq_1 u_flop1 (.Q(q1), .CLK(clk_b), .D(d1), .RESET_B(sys_rst_n), .SCD(q0), .SCE(test_se));
  sg13g2_sdfrbpq_1 u_flop2 (.Q(q2), .CLK(clk_a), .D(d2), .RESET_B(tie_hi), .SCD(q1), .SCE(test_se));
  sg13g2_sdfrbpq_1 u_flop3 (.Q(q3), .CLK(clk_gated), .D(d3), .RESET_B(sys_rst_n), .SCD(q2), .SCE(test_se));
  sg13g2_dlygate4sd3_1 hold1 (.A(q3), .X(scan_link));
  // u_flop4 is bypassed, and its scan input is left open, as write_verilog leaves an unconnected pin
  sg13g2_sdfrbpq_1 u_flop4 (.Q(q4), .CLK(clk_a), .D(d4), .RESET_B(sys_rst_n), .SCE(test_se));
  sg13g2_sdfrbpq_1 u_flop5 (.Q(q5), .CLK(clk_gated), .D(d5), .RESET_B(sys_rst_n), .SCD(scan_link), .SCE(test_se));
  sg13g2_sdfrbpq_1 u_flop6 (.Q(q6), .CLK(clk_b), .D(d6), .RESET_B(sys_rst_n), .SCD(q5), .SCE(test_se));
  sg13g2_sdfrbpq_1 u_flop7 (.Q(q7), .CLK(clk_a), .D(d7), .RESET_B(sys_rst_n), .SCD(q6), .SCE(test_se));
  sg13g2_buf_1 u_scan_out_buf (.A(q7), .X(core_scan_out));
endmodule
