module efc_scanner
  import efc_pkg::*;
#(
  parameter int SCAN_WORDS = efc_pkg::SCAN_WORDS,
  localparam int SEGMENT_BITS = $clog2(ROW_WORDS / SCAN_WORDS)
) (
  input  logic                    clk,
  input  logic                    sys_rst_n,
  input  logic                    dp_rst_n,
  input  logic                    test_enable,

  input  logic                    close_request,
  output logic                    active_set,
  output logic                    swap,
  output logic                    deferred,
  output logic [11:0]             window_number,
  output logic                    idle_clear,

  // enables by bank, address and mask shared
  output logic [1:0]              sc_read,
  output logic [ADDR_BITS-1:0]    sc_read_addr,
  output logic [MACROS-1:0]       sc_read_mask,
  output logic [1:0]              sc_clear,
  output logic [ADDR_BITS-1:0]    sc_clear_addr,
  output logic [MACROS-1:0]       sc_clear_mask,

  output logic                    st_valid,
  output logic                    st_set,
  output logic [7:0]              st_y,
  output logic [SEGMENT_BITS-1:0] st_segment,
  output logic                    st_first,
  output logic                    st_last,
  output logic [11:0]             st_window,

  output logic [15:0]             max_scan_cycles,
  input  logic                    clear_max
);

  localparam int PASSES = MACROS / SCAN_WORDS;
  localparam int READS = SET_WORDS * PASSES;
  localparam int INDEX_BITS = $clog2(READS);
  localparam int DRAIN_CYCLES = 4;
  localparam int SCAN_CYCLES = DRAIN_CYCLES + READS + 2;
  localparam int COUNT_BITS = $clog2(SCAN_CYCLES + 1);

  logic                  pending;
  logic                  close;
  logic                  start_swap;
  logic [2:0]            drain_count;
  logic                  reading;
  logic [INDEX_BITS-1:0] read_index;
  logic                  read_first;
  logic                  read_last;

  logic                  stage1_valid;
  logic [INDEX_BITS-1:0] stage1_index;
  logic                  stage1_first;
  logic                  stage1_last;
  logic                  stage2_valid;
  logic [INDEX_BITS-1:0] stage2_index;

  logic [COUNT_BITS-1:0] scan_cycles;
  logic [COUNT_BITS-1:0] scan_cycles_max;
  logic                  window_clk;
  logic                  max_clk;

  // close and swap
  assign close = close_request || pending;
  assign start_swap = close && idle_clear;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      swap <= 1'b0;
      pending <= 1'b0;
      deferred <= 1'b0;
    end else begin
      swap <= start_swap;
      pending <= close && !idle_clear;
      deferred <= close_request && !idle_clear && !pending;
    end
  end

  // set and window number, clocked at a swap
  // the gate also opens during reset, because a simulator applies the
  // asynchronous reset only at a reset or clock edge
  efc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (start_swap || !dp_rst_n),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      active_set <= 1'b0;
      window_number <= '0;
      st_window <= '0;
    end else begin
      active_set <= !active_set;
      window_number <= window_number + 1'b1;
      st_window <= window_number;
    end
  end

  // drain wait, then one read a cycle
  assign read_first = read_index == '0;
  assign read_last = read_index == INDEX_BITS'(READS - 1);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      drain_count <= '0;
      reading <= 1'b0;
      read_index <= '0;
    end else begin
      if (start_swap) begin
        drain_count <= 3'(DRAIN_CYCLES);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end

      if (drain_count == 3'd1) begin
        reading <= 1'b1;
      end else if (reading && read_last) begin
        reading <= 1'b0;
      end

      if (reading) begin
        read_index <= read_last ? '0 : read_index + 1'b1;
      end
    end
  end

  // read edge, then read-data registers
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      st_first <= 1'b0;
      st_last <= 1'b0;
    end else begin
      stage1_valid <= reading;
      stage2_valid <= stage1_valid;
      st_first <= stage1_valid && stage1_first;
      st_last <= stage1_valid && stage1_last;
    end
  end

  always_ff @(posedge clk) begin
    stage1_index <= read_index;
    stage1_first <= read_first;
    stage1_last <= read_last;
    stage2_index <= stage1_index;
  end

  // ports of the idle bank
  // The active set cannot change during a scan because the swap waits for
  // the last clear, so the idle bank is the inverse of active_set throughout.
  assign sc_read = reading ? (active_set ? 2'b01 : 2'b10) : 2'b00;
  assign sc_read_addr = read_index[INDEX_BITS-1 -: ADDR_BITS];
  assign sc_clear = stage2_valid ? (active_set ? 2'b01 : 2'b10) : 2'b00;
  assign sc_clear_addr = stage2_index[INDEX_BITS-1 -: ADDR_BITS];

  if (PASSES == 1) begin : g_full_rows
    assign sc_read_mask = '1;
    assign sc_clear_mask = '1;
  end else begin : g_half_rows
    // low macro pair first, then the high pair at the same address
    assign sc_read_mask = read_index[0] ? 4'b1100 : 4'b0011;
    assign sc_clear_mask = stage2_index[0] ? 4'b1100 : 4'b0011;
  end

  // stream, aligned with the read-data registers
  assign st_valid = stage2_valid;
  assign st_set = !active_set;
  assign st_y = stage2_index[INDEX_BITS-1 -: 8];
  assign st_segment = stage2_index[SEGMENT_BITS-1:0];

  // set clear once the clear of the last word has landed
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      idle_clear <= 1'b1;
      scan_cycles <= '0;
    end else begin
      if (start_swap) begin
        idle_clear <= 1'b0;
      end else if (st_last) begin
        idle_clear <= 1'b1;
      end

      if (start_swap) begin
        scan_cycles <= COUNT_BITS'(1);
      end else if (!idle_clear) begin
        scan_cycles <= scan_cycles + 1'b1;
      end
    end
  end

  // longest swap to clear, kept through a datapath reset
  // a clear in the cycle of a new result keeps the result
  efc_clock_gate u_max_gate (
    .clk         (clk),
    .enable      (st_last || clear_max || !sys_rst_n),
    .test_enable (test_enable),
    .gated_clk   (max_clk)
  );

  always_ff @(posedge max_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      scan_cycles_max <= '0;
    end else if (st_last && (clear_max || scan_cycles > scan_cycles_max)) begin
      scan_cycles_max <= scan_cycles;
    end else if (clear_max) begin
      scan_cycles_max <= '0;
    end
  end

  assign max_scan_cycles = 16'(scan_cycles_max);

  always @(posedge clk) begin
    if (dp_rst_n) begin
      swap_after_scan: assert (!start_swap || !(reading || stage1_valid || stage2_valid || drain_count != '0));
    end
  end

endmodule
