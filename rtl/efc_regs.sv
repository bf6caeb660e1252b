module efc_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [6:0]   request_address,
  input  logic [15:0]  request_data,
  output logic         ack_toggle,
  output logic [15:0]  read_data,

  input  logic [15:0]  dropped_gray,
  input  logic         bitmap_ready,
  input  logic         running,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_pass,
  input  logic [8:0]   bist_fail,
  input  logic         bist_finished,
  input  logic         table_pending,
  input  logic         table_id,
  input  logic         table_taken,
  input  logic         commit_rejected,
  input  logic         deferred,
  input  logic         packet_dropped,
  input  logic [11:0]  window_number,
  input  logic [15:0]  max_scan_cycles,

  output logic         sen_rst,
  output logic         dp_rst,
  output logic         sync_en,
  output logic [15:0]  window_cycles,
  output logic [3:0]   filter_min,
  output logic [131:0] lengths,
  output logic         commit,
  output logic         clear_max,
  output logic         bist_start,
  output logic         dp_rst_rise,
  output logic         irq
);

  localparam logic [6:0] ADDRESS_ID              = 7'h00;
  localparam logic [6:0] ADDRESS_CTRL            = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS          = 7'h02;
  localparam logic [6:0] ADDRESS_WINDOW_CYCLES   = 7'h03;
  localparam logic [6:0] ADDRESS_FILTER_MIN      = 7'h04;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE      = 7'h05;
  localparam logic [6:0] ADDRESS_IRQ_STATUS      = 7'h06;
  localparam logic [6:0] ADDRESS_HUF_COMMIT      = 7'h07;
  localparam logic [6:0] ADDRESS_DROPPED_EVENTS  = 7'h08;
  localparam logic [6:0] ADDRESS_DEFERRED_CLOSES = 7'h09;
  localparam logic [6:0] ADDRESS_DROPPED_PACKETS = 7'h0A;
  localparam logic [6:0] ADDRESS_WINDOW_NUMBER   = 7'h0B;
  localparam logic [6:0] ADDRESS_BIST_FAIL       = 7'h0C;
  localparam logic [6:0] ADDRESS_MAX_SCAN_CYCLES = 7'h0D;
  localparam logic [6:0] ADDRESS_HUF_LEN0        = 7'h20;
  localparam logic [6:0] ADDRESS_HUF_LEN32       = 7'h40;

  logic        request_synced;
  logic        request_taken;
  logic        access_valid;
  logic        access_write;
  logic [6:0]  access_address;
  logic [15:0] access_data;
  logic        write_strobe;
  logic        length_address;
  logic [5:0]  length_index;
  logic        config_open;
  logic        config_clk;
  logic        access_clk;
  logic        status_clk;

  logic [7:0]  irq_enable;
  logic [7:0]  irq_status;
  logic [7:0]  irq_events;
  logic [7:0]  irq_clear;
  logic        ready_last;
  logic        length_rejected;
  logic [15:0] deferred_closes;
  logic [15:0] dropped_packets;
  logic [15:0] dropped_synced;
  logic [15:0] dropped_binary;
  logic [15:0] dropped_events;
  logic [15:0] read_value;

  // request from the spi side
  efc_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_taken <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      request_taken <= request_synced;
      access_valid <= request_synced != request_taken;
    end
  end

  // access and read-data registers, clocked only around an access
  efc_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (request_synced != request_taken || access_valid),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (request_synced != request_taken) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  assign write_strobe = access_valid && access_write;
  assign length_address = access_address >= ADDRESS_HUF_LEN0 && access_address <= ADDRESS_HUF_LEN32;
  assign length_index = 6'(access_address - ADDRESS_HUF_LEN0);

  // host configuration, clocked only on a write
  // the gate is also held open in reset, so a simulation that sees no falling
  // reset edge at time zero still loads the reset values at a clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_open <= 1'b1;
    end else begin
      config_open <= 1'b0;
    end
  end

  efc_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (write_strobe || config_open),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      sen_rst <= 1'b0;
      dp_rst <= 1'b0;
      sync_en <= 1'b0;
      window_cycles <= 16'd1000;
      filter_min <= 4'd1;
      irq_enable <= '0;
    end else if (write_strobe) begin
      case (access_address)
        ADDRESS_CTRL: begin
          sen_rst <= access_data[0];
          dp_rst <= access_data[1];
          sync_en <= access_data[2];
        end
        ADDRESS_WINDOW_CYCLES: begin
          window_cycles <= access_data < 16'd16 ? 16'd16 : access_data;
        end
        ADDRESS_FILTER_MIN: begin
          if (access_data[3:0] == 4'd0) begin
            filter_min <= 4'd1;
          end else if (access_data[3:0] > 4'd8) begin
            filter_min <= 4'd8;
          end else begin
            filter_min <= access_data[3:0];
          end
        end
        ADDRESS_IRQ_ENABLE: begin
          irq_enable <= access_data[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  for (genvar s = 0; s < 33; s++) begin : g_length
    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        lengths[4*s +: 4] <= 4'd6;
      end else if (write_strobe && length_address && length_index == 6'(s) && !table_pending) begin
        lengths[4*s +: 4] <= access_data[3:0];
      end
    end
  end

  // command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
      clear_max <= 1'b0;
      bist_start <= 1'b0;
      dp_rst_rise <= 1'b0;
      length_rejected <= 1'b0;
    end else begin
      commit <= write_strobe && access_address == ADDRESS_HUF_COMMIT && access_data[0];
      clear_max <= write_strobe && access_address == ADDRESS_MAX_SCAN_CYCLES;
      bist_start <= write_strobe && access_address == ADDRESS_CTRL && access_data[3] && access_data[1];
      dp_rst_rise <= write_strobe && access_address == ADDRESS_CTRL && access_data[1] && !dp_rst;
      length_rejected <= write_strobe && length_address && table_pending;
    end
  end

  // counters and interrupt status, clocked on a write or an interrupt event
  // and held open in reset
  efc_clock_gate u_gate_status (
    .clk         (clk),
    .enable      (write_strobe || irq_events != 8'd0 || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  // dropped events, gray count from the sensor clock
  for (genvar i = 0; i < 16; i++) begin : g_sync_dropped
    efc_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (dropped_gray[i]),
      .q     (dropped_synced[i])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : g_dropped_binary
    assign dropped_binary[i] = ^dropped_synced[15:i];
  end

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_events <= '0;
    end else begin
      dropped_events <= dropped_binary;
    end
  end

  // counters, a write clears and wins over all but the increment of its own cycle
  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred_closes <= '0;
    end else if (write_strobe && access_address == ADDRESS_DEFERRED_CLOSES) begin
      deferred_closes <= {15'd0, deferred};
    end else if (deferred && deferred_closes != 16'hFFFF) begin
      deferred_closes <= deferred_closes + 16'd1;
    end
  end

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_packets <= '0;
    end else if (write_strobe && access_address == ADDRESS_DROPPED_PACKETS) begin
      dropped_packets <= {15'd0, packet_dropped};
    end else if (packet_dropped && dropped_packets != 16'hFFFF) begin
      dropped_packets <= dropped_packets + 16'd1;
    end
  end

  // interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_last <= 1'b0;
    end else begin
      ready_last <= bitmap_ready;
    end
  end

  assign irq_events = {
    table_taken,
    length_rejected,
    commit_rejected,
    bist_finished,
    packet_dropped,
    deferred,
    dropped_binary != dropped_events,
    bitmap_ready && !ready_last
  };

  assign irq_clear = write_strobe && access_address == ADDRESS_IRQ_STATUS ? access_data[7:0] : 8'd0;

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // read
  always_comb begin
    read_value = '0;
    case (access_address)
      ADDRESS_ID:              read_value = 16'hEFC1;
      ADDRESS_CTRL:            read_value = {13'd0, sync_en, dp_rst, sen_rst};
      ADDRESS_STATUS:          read_value = {9'd0, running, table_id, table_pending, bist_pass, bist_done, bist_busy, bitmap_ready};
      ADDRESS_WINDOW_CYCLES:   read_value = window_cycles;
      ADDRESS_FILTER_MIN:      read_value = {12'd0, filter_min};
      ADDRESS_IRQ_ENABLE:      read_value = {8'd0, irq_enable};
      ADDRESS_IRQ_STATUS:      read_value = {8'd0, irq_status};
      ADDRESS_DROPPED_EVENTS:  read_value = dropped_events;
      ADDRESS_DEFERRED_CLOSES: read_value = deferred_closes;
      ADDRESS_DROPPED_PACKETS: read_value = dropped_packets;
      ADDRESS_WINDOW_NUMBER:   read_value = {4'd0, window_number};
      ADDRESS_BIST_FAIL:       read_value = {7'd0, bist_fail};
      ADDRESS_MAX_SCAN_CYCLES: read_value = max_scan_cycles;
      default: begin
        if (length_address) begin
          read_value = {12'd0, lengths[4*length_index +: 4]};
        end
      end
    endcase
  end

  // answer to the spi side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (access_valid) begin
      ack_toggle <= !ack_toggle;
    end
  end

  always_ff @(posedge access_clk) begin
    if (access_valid && !access_write) begin
      read_data <= read_value;
    end
  end

endmodule
