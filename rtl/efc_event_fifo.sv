module efc_event_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [17:0] wr_data,
  output logic        wr_ready,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [17:0] rd_data,
  input  logic        rd_pop,

  input  logic        flush,
  input  logic        test_enable
);

  localparam int DEPTH = 16;

  // read side states, bit 1 is the flush request seen by the write side
  typedef enum logic [1:0] {
    READ_RUN     = 2'b00,
    READ_REQUEST = 2'b10,
    READ_HOLD    = 2'b11,
    READ_RELEASE = 2'b01
  } read_state_t;

  logic [DEPTH-1:0][17:0] storage;

  logic [4:0] write_binary;
  logic [4:0] write_gray;
  logic [4:0] write_binary_next;
  logic       write_flushing;
  logic       flush_seen;
  logic [4:0] read_gray_synced;
  logic       full;
  logic       push;

  read_state_t read_state;
  logic [4:0]  read_binary;
  logic [4:0]  read_gray;
  logic [4:0]  read_binary_next;
  logic        ack_seen;
  logic [4:0]  write_gray_synced;
  logic        empty;
  logic        pop;

  // write side crossings
  efc_sync #(.RESET_VALUE(1'b1)) u_sync_flush (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_state[1]),
    .q     (flush_seen)
  );

  for (genvar i = 0; i < 5; i++) begin : g_sync_read_gray
    efc_sync u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_synced[i])
    );
  end

  // write side
  assign full = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign wr_ready = !write_flushing && !flush_seen && !full;
  assign push = wr_valid && wr_ready;
  assign write_binary_next = write_binary + 5'd1;

  // the write side leaves a flush only once it sees the read pointer back at
  // zero, so a late pointer synchronizer can never report a false full
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_flushing <= 1'b1;
      write_binary <= '0;
      write_gray <= '0;
    end else if (flush_seen) begin
      write_flushing <= 1'b1;
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_flushing) begin
      if (read_gray_synced == 5'd0) begin
        write_flushing <= 1'b0;
      end
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // one clock gate a word
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic word_clk;

    efc_clock_gate u_word_gate (
      .clk         (wr_clk),
      .enable      (push && write_binary[3:0] == 4'(i)),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      storage[i] <= wr_data;
    end
  end

  // read side crossings
  efc_sync #(.RESET_VALUE(1'b1)) u_sync_ack (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_flushing),
    .q     (ack_seen)
  );

  for (genvar i = 0; i < 5; i++) begin : g_sync_write_gray
    efc_sync u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_synced[i])
    );
  end

  // read side
  assign empty = read_gray == write_gray_synced;
  assign rd_valid = read_state == READ_RUN && !flush && !empty;
  assign rd_data = storage[read_binary[3:0]];
  assign pop = rd_valid && rd_pop;
  assign read_binary_next = read_binary + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_state <= READ_HOLD;
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      case (read_state)
        READ_RUN: begin
          if (flush) begin
            read_state <= READ_REQUEST;
          end else if (pop) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
          end
        end
        READ_REQUEST: begin
          if (ack_seen) begin
            read_state <= READ_HOLD;
            read_binary <= '0;
            read_gray <= '0;
          end
        end
        READ_HOLD: begin
          if (!flush) begin
            read_state <= READ_RELEASE;
          end
        end
        default: begin
          if (!ack_seen) begin
            read_state <= READ_RUN;
          end
        end
      endcase
    end
  end

endmodule
