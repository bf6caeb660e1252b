module efc_bitmap_writer
  import efc_pkg::*;
(
  input  logic                 clk,
  input  logic                 dp_rst_n,

  input  logic                 ev_valid,
  input  logic [17:0]          ev_data,
  output logic                 ev_pop,

  input  logic                 active_set,

  output logic                 dec_valid,
  output logic                 dec_set,
  output logic [1:0]           dec_macro,
  output logic [ADDR_BITS-1:0] dec_addr,
  output logic [4:0]           dec_bit
);

  logic       polarity;
  logic [7:0] row;
  logic [7:0] column;

  // {pol, y, x} fills bits 16:0, bit 17 is always zero
  assign polarity = ev_data[16];
  assign row = ev_data[15:8];
  assign column = ev_data[7:0];

  // the writer never stalls, so every event leaves the fifo at once
  assign ev_pop = ev_valid;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= ev_valid;
    end
  end

  // The set is taken in the decode cycle itself, so an event decoded in the
  // swap cycle already goes to the new set and the old set sees its last
  // write one edge before the scanner may read it.
  assign dec_set = active_set;

  // word 16y + x[7:4] sits in macro x[5:4] at address 4y + x[7:6]
  always_ff @(posedge clk) begin
    if (ev_valid) begin
      dec_macro <= column[5:4];
      dec_addr <= {row, column[7:6]};
      dec_bit <= {~polarity, column[3:0]};
    end
  end

  always @(posedge clk) begin
    if (dp_rst_n && ev_valid) begin
      event_in_array: assert (column < 8'(COLUMNS) && row < 8'(ROWS));
    end
  end

endmodule
