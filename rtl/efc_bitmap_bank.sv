module efc_bitmap_bank
  import efc_pkg::*;
#(
  parameter bit SET = 1'b0
) (
  input  logic                 clk,
  input  logic                 sys_rst_n,
  input  logic                 dp_rst_n,
  input  logic                 test_enable,

  input  logic                 wr_valid,
  input  logic [1:0]           wr_macro,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [4:0]           wr_bit,

  input  logic                 sc_read,
  input  logic [ADDR_BITS-1:0] sc_read_addr,
  input  logic [MACROS-1:0]    sc_read_mask,
  input  logic                 sc_clear,
  input  logic [ADDR_BITS-1:0] sc_clear_addr,
  input  logic [MACROS-1:0]    sc_clear_mask,

  input  logic                 cl_write,
  input  logic [ADDR_BITS-1:0] cl_addr,

  input  logic                 bist_active,
  input  logic                 bist_read,
  input  logic [ADDR_BITS-1:0] bist_read_addr,
  input  logic                 bist_write,
  input  logic [ADDR_BITS-1:0] bist_write_addr,
  input  logic [31:0]          bist_write_data,

  output logic [MACROS*32-1:0] rdata
);

  // event in flight, at the read edge and in the read-data cycle
  logic                 read_valid;
  logic [1:0]           read_macro;
  logic [ADDR_BITS-1:0] read_addr;
  logic [4:0]           read_bit;

  logic                 merge_valid;
  logic [1:0]           merge_macro;
  logic [ADDR_BITS-1:0] merge_addr;
  logic [4:0]           merge_bit;

  // write-data register (0), history 1 and history 2
  logic [2:0]                 store_valid;
  logic [2:0][1:0]            store_macro;
  logic [2:0][ADDR_BITS-1:0]  store_addr;
  logic [2:0][31:0]           store_data;

  logic [31:0]                merged;
  logic                       store_clk;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      read_valid <= 1'b0;
      merge_valid <= 1'b0;
      store_valid <= '0;
    end else begin
      read_valid <= wr_valid;
      merge_valid <= read_valid;
      store_valid <= {store_valid[1:0], merge_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= wr_macro;
    read_addr <= wr_addr;
    read_bit <= wr_bit;

    merge_macro <= read_macro;
    merge_addr <= read_addr;
    merge_bit <= read_bit;

    store_macro <= {store_macro[1:0], merge_macro};
    store_addr <= {store_addr[1:0], merge_addr};
  end

  // write data, clocked while an event of this set is in the stages
  efc_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (merge_valid || store_valid[1:0] != 2'b00),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_data <= {store_data[1:0], merged};
  end

  // merge
  // Up to three earlier events to the same word have not reached the macro
  // when this event reads it. Each of them already holds the ones before it,
  // so the newest match replaces the read data.
  always_comb begin
    merged = rdata[merge_macro*32 +: 32];
    for (int stage = 2; stage >= 0; stage--) begin
      if (store_valid[stage] && store_macro[stage] == merge_macro && store_addr[stage] == merge_addr) begin
        merged = store_data[stage];
      end
    end
    merged[merge_bit] = 1'b1;
  end

  // macros and their port multiplexers
  for (genvar k = 0; k < MACROS; k++) begin : g_macro
    logic                 writer_read;
    logic                 scan_read;
    logic                 merge_write;
    logic                 scan_clear;

    logic                 a_en;
    logic [ADDR_BITS-1:0] a_addr;
    logic [31:0]          a_rdata;
    logic                 b_en;
    logic [ADDR_BITS-1:0] b_addr;
    logic [31:0]          b_wdata;
    logic [31:0]          read_word;
    logic                 read_issued;
    logic                 read_clk;

    assign writer_read = wr_valid && wr_macro == k;
    assign scan_read = sc_read && sc_read_mask[k];
    assign merge_write = store_valid[0] && store_macro[0] == k;

    // the scanner clears only a word that held a set bit, which read_word
    // holds in the clear cycle. the clear pass still writes every word.
    assign scan_clear = sc_clear && sc_clear_mask[k] && read_word != 32'h0;

    always_comb begin
      if (bist_active) begin
        a_en = bist_read;
        a_addr = bist_read_addr;
        b_en = bist_write;
        b_addr = bist_write_addr;
        b_wdata = bist_write_data;
      end else begin
        a_en = writer_read || scan_read;
        a_addr = writer_read ? wr_addr : sc_read_addr;
        b_en = merge_write || scan_clear || cl_write;
        b_addr = merge_write ? store_addr[0] : scan_clear ? sc_clear_addr : cl_addr;
        b_wdata = merge_write ? store_data[0] : 32'h0;
      end
    end

    efc_sram_1024x32 u_ram (
      .clk     (clk),
      .a_en    (a_en),
      .a_addr  (a_addr),
      .a_rdata (a_rdata),
      .b_en    (b_en),
      .b_addr  (b_addr),
      .b_wdata (b_wdata)
    );

    // read-data register, clocked after a read
    // the gate also opens during reset, because a simulator applies the
    // asynchronous reset only at a reset or clock edge
    always_ff @(posedge clk or negedge sys_rst_n) begin
      if (!sys_rst_n) begin
        read_issued <= 1'b0;
      end else begin
        read_issued <= a_en;
      end
    end

    efc_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_issued || !sys_rst_n),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    // The macro data arrive 7.4 ns after the edge at the slow corner, so
    // nothing may sit between A_DOUT and these registers.
    always_ff @(posedge read_clk or negedge sys_rst_n) begin
      if (!sys_rst_n) begin
        read_word <= 32'h0;
      end else begin
        read_word <= a_rdata;
      end
    end

    assign rdata[k*32 +: 32] = read_word;

    always @(posedge clk) begin
      if (sys_rst_n && !bist_active) begin
        writer_or_scanner: assert (!((writer_read || merge_write) && (scan_read || scan_clear)));
        clear_alone: assert (!(cl_write && (writer_read || merge_write || scan_read || scan_clear)));
      end
    end
  end

endmodule
