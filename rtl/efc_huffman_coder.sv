module efc_huffman_coder (
  input  logic        clk,
  input  logic        dp_rst_n,
  input  logic        test_enable,

  input  logic        sym_valid,
  input  logic [5:0]  sym,
  input  logic        sym_first,
  input  logic        sym_last,
  input  logic [11:0] sym_window,

  output logic        take,
  output logic [5:0]  lookup_symbol,
  input  logic [14:0] code,
  input  logic [3:0]  code_length,
  input  logic        table_id,

  output logic        packet_start,
  output logic        word_valid,
  output logic [31:0] word,
  output logic        word_last,
  output logic [11:0] packet_window,
  output logic        packet_table_id
);

  // cycles from lookup_symbol to code in the table
  localparam int LOOKUP_CYCLES = 4;

  logic        look_valid;
  logic        look_first;
  logic        look_last;
  logic [5:0]  look_symbol;

  logic [LOOKUP_CYCLES-1:0] lookup_valid;
  logic [LOOKUP_CYCLES-1:0] lookup_first;
  logic [LOOKUP_CYCLES-1:0] lookup_last;
  logic        pack_valid;
  logic        pack_first;
  logic        pack_last;

  logic [31:0] held;
  logic [4:0]  fill;
  logic        flush_pending;
  logic [46:0] merged;
  logic [5:0]  total;
  logic        emit_full;
  logic        emit_tail;
  logic        word_clk;

  // table switch
  // the table changes at the edge after the first symbol, so the lookup
  // waits one cycle and the whole packet uses one table
  assign take = sym_valid && sym_first;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      look_valid <= 1'b0;
      look_first <= 1'b0;
      look_last <= 1'b0;
    end else begin
      look_valid <= sym_valid;
      look_first <= sym_valid && sym_first;
      look_last <= sym_valid && sym_last;
    end
  end

  always_ff @(posedge clk) begin
    look_symbol <= sym;
  end

  assign lookup_symbol = look_symbol;

  // flags wait for the table
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      lookup_valid <= '0;
      lookup_first <= '0;
      lookup_last <= '0;
    end else begin
      lookup_valid <= {lookup_valid[LOOKUP_CYCLES-2:0], look_valid};
      lookup_first <= {lookup_first[LOOKUP_CYCLES-2:0], look_first};
      lookup_last <= {lookup_last[LOOKUP_CYCLES-2:0], look_last};
    end
  end

  assign pack_valid = lookup_valid[LOOKUP_CYCLES-1];
  assign pack_first = lookup_first[LOOKUP_CYCLES-1];
  assign pack_last = lookup_last[LOOKUP_CYCLES-1];

  // packet fields and payload word, clocked only when one of them loads
  efc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (pack_first || emit_full || emit_tail || flush_pending),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (pack_first) begin
      packet_window <= sym_window;
      packet_table_id <= table_id;
    end
  end

  // bit packer
  // held keeps zeros below its fill bits, so a code is ORed in at the fill position
  assign merged = {held, 15'd0} | ({code, 32'd0} >> fill);
  assign total = 6'(fill) + 6'(code_length);
  assign emit_full = pack_valid && total >= 6'd32;
  assign emit_tail = pack_valid && pack_last && total < 6'd32;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      held <= '0;
      fill <= '0;
      flush_pending <= 1'b0;
      packet_start <= 1'b0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else begin
      packet_start <= pack_valid && pack_first;
      word_valid <= emit_full || emit_tail || flush_pending;
      word_last <= (pack_valid && pack_last && total <= 6'd32) || flush_pending;
      flush_pending <= emit_full && pack_last && total != 6'd32;

      if (emit_full) begin
        held <= {merged[14:0], 17'd0};
        fill <= 5'(total - 6'd32);
      end else if (emit_tail || flush_pending) begin
        held <= '0;
        fill <= '0;
      end else if (pack_valid) begin
        held <= merged[46:15];
        fill <= 5'(total);
      end
    end
  end

  always_ff @(posedge word_clk) begin
    if (emit_full || emit_tail) begin
      word <= merged[46:15];
    end else if (flush_pending) begin
      word <= held;
    end
  end

  // a new packet must not start before the last one has been closed
  always @(posedge clk) begin
    if (dp_rst_n) begin
      packet_closed: assert (!pack_first || !(flush_pending || (word_valid && word_last)));
      no_flush_overlap: assert (!(flush_pending && pack_valid));
    end
  end

endmodule
