module efc_output_port (
  input  logic        clk,
  input  logic        dp_rst_n,

  input  logic        read_available,
  input  logic [31:0] read_data,
  output logic        read,

  output logic        out_valid,
  output logic [15:0] out_data
);

  logic       start;
  logic       more;
  logic       word_issued;
  logic       word_ready;
  logic       header_issued;
  logic       header_ready;
  logic       low_half;
  logic [8:0] remaining;

  // word reads
  // a read is in flight for the whole packet, and the next header is read only
  // once none is, which keeps out_valid low for a cycle between packets
  assign start = read_available && !word_issued && !word_ready;
  assign more = header_ready ? read_data[8:0] != '0 : remaining != '0;
  assign read = start || (word_ready && more);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      word_issued <= 1'b0;
      word_ready <= 1'b0;
      header_issued <= 1'b0;
      header_ready <= 1'b0;
      remaining <= '0;
    end else begin
      word_issued <= read;
      word_ready <= word_issued;
      header_issued <= start;
      header_ready <= header_issued;

      // payload length from the header
      if (word_ready && more) begin
        remaining <= (header_ready ? read_data[8:0] : remaining) - 1'b1;
      end
    end
  end

  // pad registers, high half first
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      low_half <= 1'b0;
      // out_valid has lost its reset
      out_data <= '0;
    end else begin
      low_half <= word_ready;
      out_valid <= word_ready || low_half;
      if (word_ready) begin
        out_data <= read_data[31:16];
      end else if (low_half) begin
        out_data <= read_data[15:0];
      end else begin
        out_data <= '0;
      end
    end
  end

endmodule
