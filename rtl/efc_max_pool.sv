module efc_max_pool
  import efc_pkg::*;
#(
  parameter int SCAN_WORDS = efc_pkg::SCAN_WORDS,
  localparam int SEGMENTS = ROW_WORDS / SCAN_WORDS,
  localparam int SEGMENT_BITS = $clog2(SEGMENTS),
  localparam int CELLS = SCAN_WORDS * 4,
  localparam int PAIRS = CELLS / 2
) (
  input  logic                    clk,
  input  logic                    dp_rst_n,
  input  logic                    test_enable,

  input  logic                    cell_valid,
  input  logic [5:0]              cell_row,
  input  logic [SEGMENT_BITS-1:0] cell_segment,
  input  logic [11:0]             cell_window,
  input  logic [CELLS-1:0][5:0]   cell_counts,

  output logic                    sym_valid,
  output logic [5:0]              sym,
  output logic                    sym_first,
  output logic                    sym_last,
  output logic [11:0]             sym_window
);

  localparam int LAST_CELL_ROW = ROWS / 4 - 1;
  localparam int LAST_SYMBOLS = COLUMNS / 8 - (SEGMENTS - 1) * PAIRS;
  localparam int DEPTH = 8;
  localparam int INDEX_BITS = $clog2(PAIRS);
  localparam int PAUSE = 3;

  logic                                pair_clk;
  logic                                window_clk;
  logic [PAIRS-1:0][5:0]               pair_max;
  logic [PAIRS-1:0][5:0]               pooled;
  logic [SEGMENTS-1:0][PAIRS-1:0][5:0] pair_ring;
  logic                                row_out;
  logic                                row_first;
  logic                                row_last;
  logic                                row_short;

  logic [DEPTH-1:0][PAIRS-1:0][5:0]    entry_symbols;
  logic [DEPTH-1:0]                    entry_first;
  logic [DEPTH-1:0]                    entry_last;
  logic [DEPTH-1:0]                    entry_short;
  logic [11:0]                         entry_window;
  logic [3:0]                          write_pointer;
  logic [3:0]                          read_pointer;
  logic                                empty;
  logic                                full;

  logic [INDEX_BITS-1:0]               symbol_index;
  logic [2:0]                          pause;
  logic                                send;
  logic                                entry_end;
  logic                                send_first;
  logic                                send_last;

  // horizontal pairs, then the pair of the cell row above
  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    assign pair_max[j] = cell_counts[2*j] > cell_counts[2*j+1] ? cell_counts[2*j] : cell_counts[2*j+1];
    assign pooled[j] = cell_row[0] && pair_ring[0][j] > pair_max[j] ? pair_ring[0][j] : pair_max[j];
  end

  efc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (cell_valid),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_ring <= {pair_max, pair_ring[SEGMENTS-1:1]};
  end

  // symbol rows
  assign row_out = cell_valid && (cell_row[0] || cell_row == 6'(LAST_CELL_ROW));
  assign row_first = cell_row == 6'd1 && cell_segment == '0;
  assign row_short = cell_segment == SEGMENT_BITS'(SEGMENTS - 1);
  assign row_last = cell_row == 6'(LAST_CELL_ROW) && row_short;

  // burst buffer
  // a symbol row comes in a burst of one segment a cycle, and the last row
  // follows the one before it after only four pixel rows. the backlog peaks
  // at six entries at 4 words a read and at seven at 2 words.
  assign empty = read_pointer == write_pointer;
  assign full = (read_pointer ^ write_pointer) == 4'b1000;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    efc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (row_out && write_pointer[2:0] == 3'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_symbols[e] <= pooled;
      entry_first[e] <= row_first;
      entry_last[e] <= row_last;
      entry_short[e] <= row_short;
    end
  end

  // window numbers, in and out of the buffer
  efc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((row_out && row_first) || (send && send_first)),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (row_out && row_first) begin
      entry_window <= cell_window;
    end
    if (send && send_first) begin
      sym_window <= entry_window;
    end
  end

  // write pointer
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      write_pointer <= '0;
    end else if (row_out) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // one symbol a cycle
  // the pause after the last symbol of a window lets the coder close its
  // packet before the next window's first symbol arrives
  assign send = !empty && pause == '0;
  assign entry_end = symbol_index == (entry_short[read_pointer[2:0]] ? INDEX_BITS'(LAST_SYMBOLS - 1) : INDEX_BITS'(PAIRS - 1));
  assign send_first = entry_first[read_pointer[2:0]] && symbol_index == '0;
  assign send_last = entry_last[read_pointer[2:0]] && entry_end;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      read_pointer <= '0;
      symbol_index <= '0;
      pause <= '0;
      sym_valid <= 1'b0;
      sym_first <= 1'b0;
      sym_last <= 1'b0;
    end else begin
      sym_valid <= send;
      sym_first <= send && send_first;
      sym_last <= send && send_last;

      if (send) begin
        symbol_index <= entry_end ? '0 : symbol_index + 1'b1;
        read_pointer <= read_pointer + 4'(entry_end);
      end

      if (send && send_last) begin
        pause <= 3'(PAUSE);
      end else if (pause != '0) begin
        pause <= pause - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      sym <= entry_symbols[read_pointer[2:0]][symbol_index];
    end
  end

  always @(posedge clk) begin
    if (dp_rst_n) begin
      burst_fits: assert (!(row_out && full));
    end
  end

endmodule
