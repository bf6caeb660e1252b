module efc_reset_ctrl (
  input  logic clk,
  input  logic sen_clk,
  input  logic spi_sck,
  input  logic spi_cs_n,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  input  logic ctrl_sen_rst,
  input  logic ctrl_dp_rst,
  input  logic bist_busy,
  input  logic bitmap_ready,

  output logic sen_clk_core,
  output logic spi_sck_core,
  output logic test_se,
  output logic sys_rst_n,
  output logic dp_rst_n,
  output logic sen_por_rst_n,
  output logic sen_stop,
  output logic spi_rst_n,
  output logic spi_por_rst_n,
  output logic fifo_flush,
  output logic mbist_start,
  output logic running
);

  logic dp_hold;
  logic dp_request;
  logic sen_request;
  logic dp_synced_n;
  logic sen_por_synced_n;
  logic mbist_armed;

  assign test_se = test_mode && scan_en;

  // clocks
  efc_clock_mux u_mux_sen_clk (
    .clk0    (sen_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (sen_clk_core)
  );

  efc_clock_mux u_mux_spi_sck (
    .clk0    (spi_sck),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (spi_sck_core)
  );

  // system reset, kept out of the scan chain
  efc_reset_sync u_sync_sys (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (sys_rst_n)
  );

  // datapath reset
  always_ff @(posedge clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      dp_hold <= 1'b1;
      fifo_flush <= 1'b1;
    end else begin
      dp_hold <= ctrl_dp_rst || bist_busy || !bitmap_ready;
      fifo_flush <= ctrl_sen_rst || ctrl_dp_rst || bist_busy || !bitmap_ready;
    end
  end

  // register-driven requests are masked in test mode so that scan shifting
  // never reaches the asynchronous input of a synchronizer or the sensor stop
  assign dp_request = dp_hold && !test_se;
  assign sen_request = ctrl_sen_rst && !test_mode;

  efc_reset_sync u_sync_dp (
    .clk       (clk),
    .rst_n_in  (rst_n && !dp_request),
    .rst_n_out (dp_synced_n)
  );

  assign dp_rst_n = test_se ? sys_rst_n : dp_synced_n;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // sensor resets
  efc_reset_sync u_sync_sen_por (
    .clk       (sen_clk_core),
    .rst_n_in  (rst_n),
    .rst_n_out (sen_por_synced_n)
  );

  assign sen_por_rst_n = test_mode ? sys_rst_n : sen_por_synced_n;

  // CTRL.SEN_RST, a clk register, reaches the sensor interface through a
  // synchronizer and stops it at a sen_clk edge, so that only rst_n clears a
  // sen_clk register at any phase of the two clocks
  efc_sync u_sync_sen (
    .clk   (sen_clk_core),
    .rst_n (sen_por_rst_n),
    .d     (sen_request),
    .q     (sen_stop)
  );

  // spi resets, released by the falling spi_cs_n without a synchronizer
  assign spi_rst_n = test_mode ? sys_rst_n : rst_n && !spi_cs_n;
  assign spi_por_rst_n = test_mode ? sys_rst_n : rst_n;

  // memory bist after reset in test mode
  always_ff @(posedge clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      mbist_armed <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      mbist_armed <= 1'b1;
      mbist_start <= !mbist_armed && test_mode && !scan_en;
    end
  end

endmodule
