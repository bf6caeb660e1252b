module efc_packetizer (
  input  logic        clk,
  input  logic        dp_rst_n,

  input  logic        packet_start,
  input  logic        word_valid,
  input  logic [31:0] word,
  input  logic        word_last,
  input  logic [11:0] packet_window,
  input  logic        packet_table_id,

  output logic        reserve,
  output logic        push,
  output logic [31:0] push_data,
  output logic        finish,
  output logic [31:0] header,
  input  logic        overflow
);

  localparam logic [7:0] SYNC = 8'hE5;

  logic [8:0] length;
  logic       dropped_since_sent;

  // payload first, header last into the slot reserved at the start
  assign reserve = packet_start;
  assign push = word_valid;
  assign push_data = word;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      finish <= 1'b0;
      length <= '0;
      dropped_since_sent <= 1'b0;
    end else begin
      finish <= word_valid && word_last;

      if (packet_start) begin
        length <= '0;
      end else if (word_valid) begin
        length <= length + 1'b1;
      end

      // a packet that is kept carries the flag, one that is dropped sets it
      if (finish) begin
        dropped_since_sent <= overflow;
      end
    end
  end

  // header
  assign header = {SYNC, packet_window, packet_table_id, dropped_since_sent, 1'b0, length};

  always @(posedge clk) begin
    if (dp_rst_n) begin
      one_command: assert ((reserve + push + finish) <= 1);
    end
  end

endmodule
