module efc_spi_slave (
  input  logic        spi_sck,
  input  logic        spi_rst_n,
  input  logic        spi_por_rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        request_toggle,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [15:0] request_data,
  input  logic        ack_toggle,
  input  logic [15:0] read_data
);

  logic [4:0]  edge_count;
  logic [14:0] shift_in;
  logic        frame_read;
  logic [15:0] shift_out;
  logic        ack_synced;
  logic        command_edge;
  logic        load_edge;
  logic        data_edge;
  logic        read_done;

  efc_sync u_sync_ack (
    .clk   (spi_sck),
    .rst_n (spi_por_rst_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  // edge count, saturating at the end of a write frame
  // spi_cs_n only matters here in test mode, where spi_rst_n no longer follows it
  always_ff @(posedge spi_sck or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      edge_count <= '0;
    end else if (!spi_cs_n && edge_count != 5'd24) begin
      edge_count <= edge_count + 5'd1;
    end
  end

  assign command_edge = !spi_cs_n && edge_count == 5'd7;
  assign load_edge = !spi_cs_n && edge_count == 5'd15;
  assign data_edge = !spi_cs_n && edge_count == 5'd23;

  always_ff @(posedge spi_sck) begin
    shift_in <= {shift_in[13:0], spi_mosi};
  end

  always_ff @(posedge spi_sck or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      frame_read <= 1'b0;
    end else if (command_edge) begin
      frame_read <= shift_in[6];
    end
  end

  // request, kept across frames
  always_ff @(posedge spi_sck or negedge spi_por_rst_n) begin
    if (!spi_por_rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else if (command_edge) begin
      request_write <= !shift_in[6];
      request_address <= {shift_in[5:0], spi_mosi};
      if (shift_in[6]) begin
        request_toggle <= !request_toggle;
      end
    end else if (data_edge && !frame_read) begin
      request_data <= {shift_in, spi_mosi};
      request_toggle <= !request_toggle;
    end
  end

  // read data out, bit 15 launched at edge 16
  assign read_done = ack_synced == request_toggle;

  always_ff @(posedge spi_sck or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      shift_out <= '0;
    end else if (load_edge && frame_read && read_done) begin
      shift_out <= read_data;
    end else begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[15];

endmodule
