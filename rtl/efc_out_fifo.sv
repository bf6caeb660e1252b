module efc_out_fifo (
  input  logic        clk,
  input  logic        dp_rst_n,
  input  logic        test_enable,

  input  logic        reserve,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        finish,
  input  logic [31:0] header,
  output logic        overflow,
  output logic        packet_dropped,

  input  logic        read,
  output logic        read_available,
  output logic [31:0] read_data,

  input  logic        bist_active,
  input  logic        bist_read,
  input  logic [8:0]  bist_read_addr,
  input  logic        bist_write,
  input  logic [8:0]  bist_write_addr,
  input  logic [31:0] bist_write_data,
  output logic [31:0] bist_rdata
);

  // pointers carry one wrap bit above the 9-bit address
  logic [9:0]  write_pointer;
  logic [9:0]  header_pointer;
  logic [9:0]  commit_pointer;
  logic [9:0]  read_pointer;
  logic        full;
  logic        store_word;
  logic        store_header;
  logic        pointer_clk;

  logic        a_en;
  logic [8:0]  a_addr;
  logic [31:0] a_rdata;
  logic        b_en;
  logic [8:0]  b_addr;
  logic [31:0] b_wdata;
  logic [31:0] read_word;
  logic        read_issued;
  logic        read_clk;

  // write side
  // a packet that meets a full FIFO loses the rest of its words and is
  // dropped whole at its finish by moving the write pointer back to its
  // header slot. only finished packets are visible to the reader.
  assign full = (write_pointer ^ read_pointer) == 10'h200;
  assign store_word = push && !overflow && !full;
  assign store_header = finish && !overflow;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      packet_dropped <= 1'b0;
    end else begin
      packet_dropped <= finish && overflow;
    end
  end

  // pointers, clocked on a command or a read and held open in reset
  efc_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (reserve || push || finish || read || !dp_rst_n),
    .test_enable (test_enable),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      write_pointer <= '0;
      header_pointer <= '0;
      commit_pointer <= '0;
      overflow <= 1'b0;
    end else begin
      if (finish && overflow) begin
        write_pointer <= header_pointer;
      end else if ((reserve || (push && !overflow)) && !full) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (reserve) begin
        header_pointer <= write_pointer;
      end

      if (store_header) begin
        commit_pointer <= write_pointer;
      end

      if (finish) begin
        overflow <= 1'b0;
      end else if (reserve || push) begin
        overflow <= overflow || full;
      end
    end
  end

  // read side
  assign read_available = read_pointer != commit_pointer;

  always_ff @(posedge pointer_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      read_pointer <= '0;
    end else if (read) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // macro ports, taken over by the BIST
  always_comb begin
    if (bist_active) begin
      a_en = bist_read;
      a_addr = bist_read_addr;
      b_en = bist_write;
      b_addr = bist_write_addr;
      b_wdata = bist_write_data;
    end else begin
      a_en = read;
      a_addr = read_pointer[8:0];
      b_en = store_word || store_header;
      b_addr = finish ? header_pointer[8:0] : write_pointer[8:0];
      b_wdata = finish ? header : push_data;
    end
  end

  efc_sram_512x32 u_ram (
    .clk     (clk),
    .a_en    (a_en),
    .a_addr  (a_addr),
    .a_rdata (a_rdata),
    .b_en    (b_en),
    .b_addr  (b_addr),
    .b_wdata (b_wdata)
  );

  // read data straight from the macro pins, clocked after a read
  // read_issued has no reset, because the BIST reads while dp_rst_n is low
  always_ff @(posedge clk) begin
    read_issued <= a_en;
  end

  efc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= a_rdata;
  end

  assign read_data = read_word;
  assign bist_rdata = read_word;

  always @(posedge clk) begin
    if (dp_rst_n && !bist_active) begin
      one_command: assert ((reserve + push + finish) <= 1);
      read_committed: assert (!read || read_available);
    end
  end

endmodule
