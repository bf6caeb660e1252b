module efc_core
  import efc_pkg::*;
#(
  parameter int SCAN_WORDS = efc_pkg::SCAN_WORDS,
  localparam int SEGMENT_BITS = $clog2(ROW_WORDS / SCAN_WORDS),
  localparam int PIXELS = SCAN_WORDS * 16,
  localparam int CELLS = PIXELS / 4
) (
  input  logic        sen_clk,
  input  logic        sen_valid,
  input  logic        sen_pol,
  input  logic [7:0]  sen_x,
  input  logic [7:0]  sen_y,
  output logic        out_clk,
  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        win_sync,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out,
  output logic        bist_pass
);

  // clocks and resets
  logic sen_clk_core;
  logic spi_sck_core;
  logic test_se;
  logic sys_rst_n;
  logic dp_rst_n;
  logic sen_por_rst_n;
  logic sen_stop;
  logic spi_rst_n;
  logic spi_por_rst_n;
  logic fifo_flush;
  logic mbist_start;
  logic running;

  // sensor side
  logic        fifo_valid;
  logic [17:0] fifo_data;
  logic        fifo_ready;
  logic [15:0] dropped_gray;
  logic        ev_valid;
  logic [17:0] ev_data;
  logic        ev_pop;

  // host side
  logic         request_toggle;
  logic         request_write;
  logic [6:0]   request_address;
  logic [15:0]  request_data;
  logic         ack_toggle;
  logic [15:0]  read_data;
  logic         ctrl_sen_rst;
  logic         ctrl_dp_rst;
  logic         sync_en;
  logic [15:0]  window_cycles;
  logic [3:0]   filter_min;
  logic [131:0] lengths;
  logic         commit;
  logic         clear_max;
  logic         bist_start;
  logic         dp_rst_rise;

  // bist
  logic         bist_busy;
  logic         bist_done;
  logic [8:0]   bist_fail;
  logic         bist_finished;
  logic         bist_active;
  logic         bist_read;
  logic [9:0]   bist_read_addr;
  logic         bist_write;
  logic [9:0]   bist_write_addr;
  logic [31:0]  bist_write_data;
  logic         fifo_bist_read;
  logic [8:0]   fifo_bist_read_addr;
  logic         fifo_bist_write;
  logic [8:0]   fifo_bist_write_addr;
  logic [31:0]  fifo_bist_rdata;

  // bitmap
  logic                 dec_valid;
  logic                 dec_set;
  logic [1:0]           dec_macro;
  logic [ADDR_BITS-1:0] dec_addr;
  logic [4:0]           dec_bit;
  logic                 cl_write;
  logic [ADDR_BITS-1:0] cl_addr;
  logic                 bitmap_ready;
  logic [127:0]         bank0_rdata;
  logic [127:0]         bank1_rdata;

  // windows and scan
  logic                    win_sync_level;
  logic                    close_request;
  logic                    active_set;
  logic                    swap;
  logic                    deferred;
  logic [11:0]             window_number;
  logic                    idle_clear;
  logic [1:0]              sc_read;
  logic [ADDR_BITS-1:0]    sc_read_addr;
  logic [MACROS-1:0]       sc_read_mask;
  logic [1:0]              sc_clear;
  logic [ADDR_BITS-1:0]    sc_clear_addr;
  logic [MACROS-1:0]       sc_clear_mask;
  logic                    st_valid;
  logic                    st_set;
  logic [7:0]              st_y;
  logic [SEGMENT_BITS-1:0] st_segment;
  logic                    st_first;
  logic                    st_last;
  logic [11:0]             st_window;
  logic [127:0]            idle_rdata;
  logic [PIXELS*2-1:0]     st_data;
  logic [15:0]             max_scan_cycles;

  // stream
  logic                        win_valid;
  logic [7:0]                  win_y;
  logic [SEGMENT_BITS-1:0]     win_segment;
  logic [11:0]                 win_window;
  logic [3:0]                  win_filter_min;
  logic [2:0][1:0][PIXELS+1:0] win_rows;
  logic                        surv_valid;
  logic [7:0]                  surv_y;
  logic [SEGMENT_BITS-1:0]     surv_segment;
  logic [11:0]                 surv_window;
  logic [1:0][PIXELS-1:0]      surv_pixels;
  logic                        cell_valid;
  logic [5:0]                  cell_row;
  logic [SEGMENT_BITS-1:0]     cell_segment;
  logic [11:0]                 cell_window;
  logic [CELLS-1:0][5:0]       cell_counts;
  logic                        sym_valid;
  logic [5:0]                  sym;
  logic                        sym_first;
  logic                        sym_last;
  logic [11:0]                 sym_window;

  // coder and output
  logic        commit_accepted;
  logic        commit_rejected;
  logic        table_pending;
  logic        table_id;
  logic        table_taken;
  logic        take;
  logic [5:0]  lookup_symbol;
  logic [14:0] code;
  logic [3:0]  code_length;
  logic        packet_start;
  logic        word_valid;
  logic [31:0] word;
  logic        word_last;
  logic [11:0] packet_window;
  logic        packet_table_id;
  logic        reserve;
  logic        push;
  logic [31:0] push_data;
  logic        finish;
  logic [31:0] header;
  logic        overflow;
  logic        packet_dropped;
  logic        out_read;
  logic        out_available;
  logic [31:0] out_word;

  efc_reset_ctrl u_reset_ctrl (
    .clk           (clk),
    .sen_clk       (sen_clk),
    .spi_sck       (spi_sck),
    .spi_cs_n      (spi_cs_n),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .ctrl_sen_rst  (ctrl_sen_rst),
    .ctrl_dp_rst   (ctrl_dp_rst),
    .bist_busy     (bist_busy),
    .bitmap_ready  (bitmap_ready),
    .sen_clk_core  (sen_clk_core),
    .spi_sck_core  (spi_sck_core),
    .test_se       (test_se),
    .sys_rst_n     (sys_rst_n),
    .dp_rst_n      (dp_rst_n),
    .sen_por_rst_n (sen_por_rst_n),
    .sen_stop      (sen_stop),
    .spi_rst_n     (spi_rst_n),
    .spi_por_rst_n (spi_por_rst_n),
    .fifo_flush    (fifo_flush),
    .mbist_start   (mbist_start),
    .running       (running)
  );

  // forwarded clock, inverted so that the host captures at mid-bit
  efc_clock_invert u_out_clock (
    .clk   (clk),
    .clk_n (out_clk)
  );

  // scan_out low until scan is inserted
  assign scan_out = 1'b0;

  // sensor events
  efc_sensor_if u_sensor_if (
    .clk          (sen_clk_core),
    .rst_n        (sen_por_rst_n),
    .stop         (sen_stop),
    .test_enable  (test_se),
    .sen_valid    (sen_valid),
    .sen_pol      (sen_pol),
    .sen_x        (sen_x),
    .sen_y        (sen_y),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_ready   (fifo_ready),
    .dropped_gray (dropped_gray)
  );

  efc_event_fifo u_event_fifo (
    .wr_clk      (sen_clk_core),
    .wr_rst_n    (sen_por_rst_n),
    .wr_valid    (fifo_valid),
    .wr_data     (fifo_data),
    .wr_ready    (fifo_ready),
    .rd_clk      (clk),
    .rd_rst_n    (sys_rst_n),
    .rd_valid    (ev_valid),
    .rd_data     (ev_data),
    .rd_pop      (ev_pop),
    .flush       (fifo_flush),
    .test_enable (test_se)
  );

  // host access
  efc_spi_slave u_spi_slave (
    .spi_sck         (spi_sck_core),
    .spi_rst_n       (spi_rst_n),
    .spi_por_rst_n   (spi_por_rst_n),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .ack_toggle      (ack_toggle),
    .read_data       (read_data)
  );

  efc_regs u_regs (
    .clk             (clk),
    .rst_n           (sys_rst_n),
    .test_enable     (test_se),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .ack_toggle      (ack_toggle),
    .read_data       (read_data),
    .dropped_gray    (dropped_gray),
    .bitmap_ready    (bitmap_ready),
    .running         (running),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail       (bist_fail),
    .bist_finished   (bist_finished),
    .table_pending   (table_pending),
    .table_id        (table_id),
    .table_taken     (table_taken),
    .commit_rejected (commit_rejected),
    .deferred        (deferred),
    .packet_dropped  (packet_dropped),
    .window_number   (window_number),
    .max_scan_cycles (max_scan_cycles),
    .sen_rst         (ctrl_sen_rst),
    .dp_rst          (ctrl_dp_rst),
    .sync_en         (sync_en),
    .window_cycles   (window_cycles),
    .filter_min      (filter_min),
    .lengths         (lengths),
    .commit          (commit),
    .clear_max       (clear_max),
    .bist_start      (bist_start),
    .dp_rst_rise     (dp_rst_rise),
    .irq             (irq)
  );

  // memory test
  efc_bist u_bist (
    .clk                  (clk),
    .rst_n                (sys_rst_n),
    .test_enable          (test_se),
    .start                (bist_start || mbist_start),
    .bist_active          (bist_active),
    .bist_read            (bist_read),
    .bist_read_addr       (bist_read_addr),
    .bist_write           (bist_write),
    .bist_write_addr      (bist_write_addr),
    .bist_write_data      (bist_write_data),
    .bank0_rdata          (bank0_rdata),
    .bank1_rdata          (bank1_rdata),
    .fifo_bist_read       (fifo_bist_read),
    .fifo_bist_read_addr  (fifo_bist_read_addr),
    .fifo_bist_write      (fifo_bist_write),
    .fifo_bist_write_addr (fifo_bist_write_addr),
    .fifo_rdata           (fifo_bist_rdata),
    .busy                 (bist_busy),
    .done                 (bist_done),
    .pass                 (bist_pass),
    .fail                 (bist_fail),
    .finished             (bist_finished)
  );

  // bitmap
  efc_bitmap_writer u_writer (
    .clk        (clk),
    .dp_rst_n   (dp_rst_n),
    .ev_valid   (ev_valid),
    .ev_data    (ev_data),
    .ev_pop     (ev_pop),
    .active_set (active_set),
    .dec_valid  (dec_valid),
    .dec_set    (dec_set),
    .dec_macro  (dec_macro),
    .dec_addr   (dec_addr),
    .dec_bit    (dec_bit)
  );

  efc_clear_ctrl u_clear_ctrl (
    .clk          (clk),
    .sys_rst_n    (sys_rst_n),
    .test_enable  (test_se),
    .mark_dirty   (dp_rst_rise || bist_finished),
    .bist_busy    (bist_busy),
    .cl_write     (cl_write),
    .cl_addr      (cl_addr),
    .bitmap_ready (bitmap_ready)
  );

  efc_bitmap_bank #(.SET(1'b0)) u_bank0 (
    .clk             (clk),
    .sys_rst_n       (sys_rst_n),
    .dp_rst_n        (dp_rst_n),
    .test_enable     (test_se),
    .wr_valid        (dec_valid && !dec_set),
    .wr_macro        (dec_macro),
    .wr_addr         (dec_addr),
    .wr_bit          (dec_bit),
    .sc_read         (sc_read[0]),
    .sc_read_addr    (sc_read_addr),
    .sc_read_mask    (sc_read_mask),
    .sc_clear        (sc_clear[0]),
    .sc_clear_addr   (sc_clear_addr),
    .sc_clear_mask   (sc_clear_mask),
    .cl_write        (cl_write),
    .cl_addr         (cl_addr),
    .bist_active     (bist_active),
    .bist_read       (bist_read),
    .bist_read_addr  (bist_read_addr),
    .bist_write      (bist_write),
    .bist_write_addr (bist_write_addr),
    .bist_write_data (bist_write_data),
    .rdata           (bank0_rdata)
  );

  efc_bitmap_bank #(.SET(1'b1)) u_bank1 (
    .clk             (clk),
    .sys_rst_n       (sys_rst_n),
    .dp_rst_n        (dp_rst_n),
    .test_enable     (test_se),
    .wr_valid        (dec_valid && dec_set),
    .wr_macro        (dec_macro),
    .wr_addr         (dec_addr),
    .wr_bit          (dec_bit),
    .sc_read         (sc_read[1]),
    .sc_read_addr    (sc_read_addr),
    .sc_read_mask    (sc_read_mask),
    .sc_clear        (sc_clear[1]),
    .sc_clear_addr   (sc_clear_addr),
    .sc_clear_mask   (sc_clear_mask),
    .cl_write        (cl_write),
    .cl_addr         (cl_addr),
    .bist_active     (bist_active),
    .bist_read       (bist_read),
    .bist_read_addr  (bist_read_addr),
    .bist_write      (bist_write),
    .bist_write_addr (bist_write_addr),
    .bist_write_data (bist_write_data),
    .rdata           (bank1_rdata)
  );

  // windows
  efc_sync u_sync_win (
    .clk   (clk),
    .rst_n (sys_rst_n),
    .d     (win_sync),
    .q     (win_sync_level)
  );

  efc_window_timer u_window_timer (
    .clk            (clk),
    .dp_rst_n       (dp_rst_n),
    .window_cycles  (window_cycles),
    .sync_en        (sync_en),
    .win_sync_level (win_sync_level),
    .swap           (swap),
    .close_request  (close_request)
  );

  efc_scanner #(.SCAN_WORDS(SCAN_WORDS)) u_scanner (
    .clk             (clk),
    .sys_rst_n       (sys_rst_n),
    .dp_rst_n        (dp_rst_n),
    .test_enable     (test_se),
    .close_request   (close_request),
    .active_set      (active_set),
    .swap            (swap),
    .deferred        (deferred),
    .window_number   (window_number),
    .idle_clear      (idle_clear),
    .sc_read         (sc_read),
    .sc_read_addr    (sc_read_addr),
    .sc_read_mask    (sc_read_mask),
    .sc_clear        (sc_clear),
    .sc_clear_addr   (sc_clear_addr),
    .sc_clear_mask   (sc_clear_mask),
    .st_valid        (st_valid),
    .st_set          (st_set),
    .st_y            (st_y),
    .st_segment      (st_segment),
    .st_first        (st_first),
    .st_last         (st_last),
    .st_window       (st_window),
    .max_scan_cycles (max_scan_cycles),
    .clear_max       (clear_max)
  );

  // idle bank words, one macro pair at a time when reading two words
  assign idle_rdata = st_set ? bank1_rdata : bank0_rdata;

  if (SCAN_WORDS == MACROS) begin : g_full_rows
    assign st_data = idle_rdata;
  end else begin : g_half_rows
    assign st_data = st_segment[0] ? idle_rdata[127:64] : idle_rdata[63:0];
  end

  // filter, count and pool
  efc_line_buffer #(.SCAN_WORDS(SCAN_WORDS)) u_line_buffer (
    .clk            (clk),
    .dp_rst_n       (dp_rst_n),
    .test_enable    (test_se),
    .st_valid       (st_valid),
    .st_y           (st_y),
    .st_segment     (st_segment),
    .st_first       (st_first),
    .st_last        (st_last),
    .st_window      (st_window),
    .st_data        (st_data),
    .filter_min     (filter_min),
    .win_valid      (win_valid),
    .win_y          (win_y),
    .win_segment    (win_segment),
    .win_window     (win_window),
    .win_filter_min (win_filter_min),
    .win_rows       (win_rows)
  );

  efc_coincidence_filter #(.SCAN_WORDS(SCAN_WORDS)) u_filter (
    .clk            (clk),
    .dp_rst_n       (dp_rst_n),
    .test_enable    (test_se),
    .win_valid      (win_valid),
    .win_y          (win_y),
    .win_segment    (win_segment),
    .win_window     (win_window),
    .win_filter_min (win_filter_min),
    .win_rows       (win_rows),
    .surv_valid     (surv_valid),
    .surv_y         (surv_y),
    .surv_segment   (surv_segment),
    .surv_window    (surv_window),
    .surv_pixels    (surv_pixels)
  );

  efc_cell_counter #(.SCAN_WORDS(SCAN_WORDS)) u_cell_counter (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .test_enable  (test_se),
    .surv_valid   (surv_valid),
    .surv_y       (surv_y),
    .surv_segment (surv_segment),
    .surv_window  (surv_window),
    .surv_pixels  (surv_pixels),
    .cell_valid   (cell_valid),
    .cell_row     (cell_row),
    .cell_segment (cell_segment),
    .cell_window  (cell_window),
    .cell_counts  (cell_counts)
  );

  efc_max_pool #(.SCAN_WORDS(SCAN_WORDS)) u_max_pool (
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .test_enable  (test_se),
    .cell_valid   (cell_valid),
    .cell_row     (cell_row),
    .cell_segment (cell_segment),
    .cell_window  (cell_window),
    .cell_counts  (cell_counts),
    .sym_valid    (sym_valid),
    .sym          (sym),
    .sym_first    (sym_first),
    .sym_last     (sym_last),
    .sym_window   (sym_window)
  );

  // coding and packets
  efc_huffman_table u_huffman_table (
    .clk             (clk),
    .sys_rst_n       (sys_rst_n),
    .test_enable     (test_se),
    .lengths         (lengths),
    .commit          (commit),
    .commit_accepted (commit_accepted),
    .commit_rejected (commit_rejected),
    .table_pending   (table_pending),
    .table_id        (table_id),
    .table_taken     (table_taken),
    .take            (take),
    .lookup_symbol   (lookup_symbol),
    .code            (code),
    .code_length     (code_length)
  );

  efc_huffman_coder u_coder (
    .clk             (clk),
    .dp_rst_n        (dp_rst_n),
    .test_enable     (test_se),
    .sym_valid       (sym_valid),
    .sym             (sym),
    .sym_first       (sym_first),
    .sym_last        (sym_last),
    .sym_window      (sym_window),
    .take            (take),
    .lookup_symbol   (lookup_symbol),
    .code            (code),
    .code_length     (code_length),
    .table_id        (table_id),
    .packet_start    (packet_start),
    .word_valid      (word_valid),
    .word            (word),
    .word_last       (word_last),
    .packet_window   (packet_window),
    .packet_table_id (packet_table_id)
  );

  efc_packetizer u_packetizer (
    .clk             (clk),
    .dp_rst_n        (dp_rst_n),
    .packet_start    (packet_start),
    .word_valid      (word_valid),
    .word            (word),
    .word_last       (word_last),
    .packet_window   (packet_window),
    .packet_table_id (packet_table_id),
    .reserve         (reserve),
    .push            (push),
    .push_data       (push_data),
    .finish          (finish),
    .header          (header),
    .overflow        (overflow)
  );

  efc_out_fifo u_out_fifo (
    .clk             (clk),
    .dp_rst_n        (dp_rst_n),
    .test_enable     (test_se),
    .reserve         (reserve),
    .push            (push),
    .push_data       (push_data),
    .finish          (finish),
    .header          (header),
    .overflow        (overflow),
    .packet_dropped  (packet_dropped),
    .read            (out_read),
    .read_available  (out_available),
    .read_data       (out_word),
    .bist_active     (bist_active),
    .bist_read       (fifo_bist_read),
    .bist_read_addr  (fifo_bist_read_addr),
    .bist_write      (fifo_bist_write),
    .bist_write_addr (fifo_bist_write_addr),
    .bist_write_data (bist_write_data),
    .bist_rdata      (fifo_bist_rdata)
  );

  efc_output_port u_output_port (
    .clk            (clk),
    .dp_rst_n       (dp_rst_n),
    .read_available (out_available),
    .read_data      (out_word),
    .read           (out_read),
    .out_valid      (out_valid),
    .out_data       (out_data)
  );

endmodule
