module kolyma_efc #(
  parameter int SCAN_WORDS = efc_pkg::SCAN_WORDS
) (
  input  wire sen_clk,
  input  wire sen_valid,
  input  wire sen_pol,
  input  wire [7:0] sen_x,
  input  wire [7:0] sen_y,
  output wire out_clk,
  output wire out_valid,
  output wire [15:0] out_data,
  input  wire spi_sck,
  input  wire spi_cs_n,
  input  wire spi_mosi,
  output wire spi_miso,
  output wire irq,
  input  wire win_sync,
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  input  wire scan_en,
  input  wire scan_in,
  output wire scan_out,
  output wire bist_pass
);

  wire core_sen_clk;
  wire core_sen_valid;
  wire core_sen_pol;
  wire [7:0] core_sen_x;
  wire [7:0] core_sen_y;
  wire core_out_clk;
  wire core_out_valid;
  wire [15:0] core_out_data;
  wire core_spi_sck;
  wire core_spi_cs_n;
  wire core_spi_mosi;
  wire core_spi_miso;
  wire core_irq;
  wire core_win_sync;
  wire core_clk;
  wire core_rst_n;
  wire core_test_mode;
  wire core_scan_en;
  wire core_scan_in;
  wire core_scan_out;
  wire core_bist_pass;

  efc_core #(.SCAN_WORDS(SCAN_WORDS)) u_core (
    .sen_clk   (core_sen_clk),
    .sen_valid (core_sen_valid),
    .sen_pol   (core_sen_pol),
    .sen_x     (core_sen_x),
    .sen_y     (core_sen_y),
    .out_clk   (core_out_clk),
    .out_valid (core_out_valid),
    .out_data  (core_out_data),
    .spi_sck   (core_spi_sck),
    .spi_cs_n  (core_spi_cs_n),
    .spi_mosi  (core_spi_mosi),
    .spi_miso  (core_spi_miso),
    .irq       (core_irq),
    .win_sync  (core_win_sync),
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (core_test_mode),
    .scan_en   (core_scan_en),
    .scan_in   (core_scan_in),
    .scan_out  (core_scan_out),
    .bist_pass (core_bist_pass)
  );

  // sensor bus, west
  sg13g2_IOPadIn u_pad_sen_clk (
    .pad (sen_clk),
    .p2c (core_sen_clk)
  );
  sg13g2_IOPadIn u_pad_sen_valid (
    .pad (sen_valid),
    .p2c (core_sen_valid)
  );
  sg13g2_IOPadIn u_pad_sen_pol (
    .pad (sen_pol),
    .p2c (core_sen_pol)
  );
  sg13g2_IOPadIn u_pad_sen_x0 (
    .pad (sen_x[0]),
    .p2c (core_sen_x[0])
  );
  sg13g2_IOPadIn u_pad_sen_x1 (
    .pad (sen_x[1]),
    .p2c (core_sen_x[1])
  );
  sg13g2_IOPadIn u_pad_sen_x2 (
    .pad (sen_x[2]),
    .p2c (core_sen_x[2])
  );
  sg13g2_IOPadIn u_pad_sen_x3 (
    .pad (sen_x[3]),
    .p2c (core_sen_x[3])
  );
  sg13g2_IOPadIn u_pad_sen_x4 (
    .pad (sen_x[4]),
    .p2c (core_sen_x[4])
  );
  sg13g2_IOPadIn u_pad_sen_x5 (
    .pad (sen_x[5]),
    .p2c (core_sen_x[5])
  );
  sg13g2_IOPadIn u_pad_sen_x6 (
    .pad (sen_x[6]),
    .p2c (core_sen_x[6])
  );
  sg13g2_IOPadIn u_pad_sen_x7 (
    .pad (sen_x[7]),
    .p2c (core_sen_x[7])
  );
  sg13g2_IOPadIn u_pad_sen_y0 (
    .pad (sen_y[0]),
    .p2c (core_sen_y[0])
  );
  sg13g2_IOPadIn u_pad_sen_y1 (
    .pad (sen_y[1]),
    .p2c (core_sen_y[1])
  );
  sg13g2_IOPadIn u_pad_sen_y2 (
    .pad (sen_y[2]),
    .p2c (core_sen_y[2])
  );
  sg13g2_IOPadIn u_pad_sen_y3 (
    .pad (sen_y[3]),
    .p2c (core_sen_y[3])
  );
  sg13g2_IOPadIn u_pad_sen_y4 (
    .pad (sen_y[4]),
    .p2c (core_sen_y[4])
  );
  sg13g2_IOPadIn u_pad_sen_y5 (
    .pad (sen_y[5]),
    .p2c (core_sen_y[5])
  );
  sg13g2_IOPadIn u_pad_sen_y6 (
    .pad (sen_y[6]),
    .p2c (core_sen_y[6])
  );
  sg13g2_IOPadIn u_pad_sen_y7 (
    .pad (sen_y[7]),
    .p2c (core_sen_y[7])
  );

  // output bus, east
  sg13g2_IOPadOut16mA u_pad_out_clk (
    .c2p (core_out_clk),
    .pad (out_clk)
  );
  sg13g2_IOPadOut16mA u_pad_out_valid (
    .c2p (core_out_valid),
    .pad (out_valid)
  );
  sg13g2_IOPadOut16mA u_pad_out_data0 (
    .c2p (core_out_data[0]),
    .pad (out_data[0])
  );
  sg13g2_IOPadOut16mA u_pad_out_data1 (
    .c2p (core_out_data[1]),
    .pad (out_data[1])
  );
  sg13g2_IOPadOut16mA u_pad_out_data2 (
    .c2p (core_out_data[2]),
    .pad (out_data[2])
  );
  sg13g2_IOPadOut16mA u_pad_out_data3 (
    .c2p (core_out_data[3]),
    .pad (out_data[3])
  );
  sg13g2_IOPadOut16mA u_pad_out_data4 (
    .c2p (core_out_data[4]),
    .pad (out_data[4])
  );
  sg13g2_IOPadOut16mA u_pad_out_data5 (
    .c2p (core_out_data[5]),
    .pad (out_data[5])
  );
  sg13g2_IOPadOut16mA u_pad_out_data6 (
    .c2p (core_out_data[6]),
    .pad (out_data[6])
  );
  sg13g2_IOPadOut16mA u_pad_out_data7 (
    .c2p (core_out_data[7]),
    .pad (out_data[7])
  );
  sg13g2_IOPadOut16mA u_pad_out_data8 (
    .c2p (core_out_data[8]),
    .pad (out_data[8])
  );
  sg13g2_IOPadOut16mA u_pad_out_data9 (
    .c2p (core_out_data[9]),
    .pad (out_data[9])
  );
  sg13g2_IOPadOut16mA u_pad_out_data10 (
    .c2p (core_out_data[10]),
    .pad (out_data[10])
  );
  sg13g2_IOPadOut16mA u_pad_out_data11 (
    .c2p (core_out_data[11]),
    .pad (out_data[11])
  );
  sg13g2_IOPadOut16mA u_pad_out_data12 (
    .c2p (core_out_data[12]),
    .pad (out_data[12])
  );
  sg13g2_IOPadOut16mA u_pad_out_data13 (
    .c2p (core_out_data[13]),
    .pad (out_data[13])
  );
  sg13g2_IOPadOut16mA u_pad_out_data14 (
    .c2p (core_out_data[14]),
    .pad (out_data[14])
  );
  sg13g2_IOPadOut16mA u_pad_out_data15 (
    .c2p (core_out_data[15]),
    .pad (out_data[15])
  );

  // spi and host lines, north
  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (core_spi_sck)
  );
  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (core_spi_cs_n)
  );
  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );
  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .c2p (core_spi_miso),
    .pad (spi_miso)
  );
  sg13g2_IOPadOut16mA u_pad_irq (
    .c2p (core_irq),
    .pad (irq)
  );
  sg13g2_IOPadIn u_pad_win_sync (
    .pad (win_sync),
    .p2c (core_win_sync)
  );

  // clock, reset and test, south
  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (core_clk)
  );
  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );
  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );
  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );
  // scan_in has no load until scan is inserted, so its pad is kept
  (* keep *) sg13g2_IOPadIn u_pad_scan_in (
    .pad (scan_in),
    .p2c (core_scan_in)
  );
  sg13g2_IOPadOut16mA u_pad_scan_out (
    .c2p (core_scan_out),
    .pad (scan_out)
  );
  sg13g2_IOPadOut16mA u_pad_bist_pass (
    .c2p (core_bist_pass),
    .pad (bist_pass)
  );

  // core supply
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();

  // i/o supply
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();

endmodule
