module efc_bist #(
  parameter int READ_LATENCY = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         start,

  output logic         bist_active,
  output logic         bist_read,
  output logic [9:0]   bist_read_addr,
  output logic         bist_write,
  output logic [9:0]   bist_write_addr,
  output logic [31:0]  bist_write_data,
  input  logic [127:0] bank0_rdata,
  input  logic [127:0] bank1_rdata,

  output logic         fifo_bist_read,
  output logic [8:0]   fifo_bist_read_addr,
  output logic         fifo_bist_write,
  output logic [8:0]   fifo_bist_write_addr,
  input  logic [31:0]  fifo_rdata,

  output logic         busy,
  output logic         done,
  output logic         pass,
  output logic [8:0]   fail,
  output logic         finished
);

  localparam int SETTLE_CYCLES = 4;
  localparam int DRAIN_CYCLES = READ_LATENCY + 3;

  typedef enum logic [1:0] {
    STATE_SETTLE,
    STATE_SWEEP,
    STATE_GAP,
    STATE_DRAIN
  } state_t;

  logic        gate_open;
  logic        bist_clk;
  state_t      state;
  logic [2:0]  element;
  logic [9:0]  address;
  logic [2:0]  wait_count;
  logic        sweep;
  logic        has_read;
  logic        has_write;
  logic        descending;
  logic        data_value;
  logic        read_value;
  logic        last_address;
  logic [2:0]  next_element;
  logic        next_descending;

  logic        write_pending;
  logic [9:0]  write_pending_addr;
  logic        write_pending_value;

  logic [READ_LATENCY:0] check_valid;
  logic [READ_LATENCY:0] check_fifo;
  logic [READ_LATENCY:0] check_expected;
  logic [8:0]  mismatch;
  logic [31:0] expected_word;
  logic [31:0] read_word [9];

  // held open in reset too, for simulations without a reset edge at time zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_open <= 1'b1;
    end else begin
      gate_open <= 1'b0;
    end
  end

  efc_clock_gate u_gate (
    .clk         (clk),
    .enable      (start || busy || gate_open),
    .test_enable (test_enable),
    .gated_clk   (bist_clk)
  );

  // march c- elements: w0, up (r0 w1), up (r1 w0), down (r0 w1), down (r1 w0), r0
  assign has_read = element != 3'd0;
  assign has_write = element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign data_value = element == 3'd1 || element == 3'd3;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign last_address = descending ? address == 10'd0 : address == 10'd1023;
  assign next_element = element + 3'd1;
  assign next_descending = next_element == 3'd3 || next_element == 3'd4;
  assign sweep = busy && state == STATE_SWEEP;

  // sequencer
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      state <= STATE_SETTLE;
      element <= '0;
      address <= '0;
      wait_count <= '0;
    end else if (!busy) begin
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
        pass <= 1'b0;
        state <= STATE_SETTLE;
        element <= '0;
        address <= '0;
        wait_count <= '0;
      end
    end else begin
      case (state)
        STATE_SETTLE: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'(SETTLE_CYCLES - 1)) begin
            state <= STATE_SWEEP;
          end
        end
        STATE_SWEEP: begin
          if (!last_address) begin
            address <= descending ? address - 10'd1 : address + 10'd1;
          end else if (element == 3'd5) begin
            state <= STATE_DRAIN;
            wait_count <= '0;
          end else begin
            state <= STATE_GAP;
            element <= next_element;
            address <= next_descending ? 10'd1023 : 10'd0;
          end
        end
        STATE_GAP: begin
          state <= STATE_SWEEP;
        end
        default: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'(DRAIN_CYCLES - 1)) begin
            busy <= 1'b0;
            done <= 1'b1;
            pass <= fail == 9'd0;
          end
        end
      endcase
    end
  end

  assign bist_active = busy;

  // port drive, the write of an address follows its read by one cycle
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read <= 1'b0;
      fifo_bist_read <= 1'b0;
      write_pending <= 1'b0;
      bist_write <= 1'b0;
      fifo_bist_write <= 1'b0;
    end else begin
      bist_read <= sweep && has_read;
      fifo_bist_read <= sweep && has_read && !address[9];
      write_pending <= sweep && has_write;
      bist_write <= write_pending;
      fifo_bist_write <= write_pending && !write_pending_addr[9];
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_read_addr <= address;
    write_pending_addr <= address;
    write_pending_value <= data_value;
    bist_write_addr <= write_pending_addr;
    bist_write_data <= {32{write_pending_value}};
  end

  assign fifo_bist_read_addr = bist_read_addr[8:0];
  assign fifo_bist_write_addr = bist_write_addr[8:0];

  // expected data, delayed to the read-data registers
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_fifo <= '0;
    end else begin
      check_valid <= {check_valid[READ_LATENCY-1:0], sweep && has_read};
      check_fifo <= {check_fifo[READ_LATENCY-1:0], sweep && has_read && !address[9]};
    end
  end

  always_ff @(posedge bist_clk) begin
    check_expected <= {check_expected[READ_LATENCY-1:0], read_value};
  end

  // compare
  assign expected_word = {32{check_expected[READ_LATENCY]}};

  for (genvar k = 0; k < 4; k++) begin : g_read_word
    assign read_word[k] = bank0_rdata[32*k +: 32];
    assign read_word[k + 4] = bank1_rdata[32*k +: 32];
  end
  assign read_word[8] = fifo_rdata;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        mismatch[k] <= check_valid[READ_LATENCY] && read_word[k] != expected_word;
      end
      mismatch[8] <= check_fifo[READ_LATENCY] && read_word[8] != expected_word;
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (!busy) begin
      if (start) begin
        fail <= '0;
      end
    end else begin
      fail <= fail | mismatch;
    end
  end

  always @(posedge clk) begin
    if (rst_n && busy) begin
      no_read_over_write: assert (!(bist_read && bist_write && bist_read_addr == bist_write_addr));
    end
  end

  // end pulse, on the free clock so that it falls again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 1'b0;
    end else begin
      finished <= busy && state == STATE_DRAIN && wait_count == 3'(DRAIN_CYCLES - 1);
    end
  end

endmodule
