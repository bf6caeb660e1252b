module efc_line_buffer
  import efc_pkg::*;
#(
  parameter int SCAN_WORDS = efc_pkg::SCAN_WORDS,
  localparam int SEGMENTS = ROW_WORDS / SCAN_WORDS,
  localparam int SEGMENT_BITS = $clog2(SEGMENTS),
  localparam int PIXELS = SCAN_WORDS * 16
) (
  input  logic                        clk,
  input  logic                        dp_rst_n,
  input  logic                        test_enable,

  input  logic                        st_valid,
  input  logic [7:0]                  st_y,
  input  logic [SEGMENT_BITS-1:0]     st_segment,
  input  logic                        st_first,
  input  logic                        st_last,
  input  logic [11:0]                 st_window,
  input  logic [SCAN_WORDS*32-1:0]    st_data,
  input  logic [3:0]                  filter_min,

  // rows top to bottom, each by polarity (on, off), with the left neighbour
  // in bit 0 and the right neighbour in bit PIXELS+1
  output logic                        win_valid,
  output logic [7:0]                  win_y,
  output logic [SEGMENT_BITS-1:0]     win_segment,
  output logic [11:0]                 win_window,
  output logic [3:0]                  win_filter_min,
  output logic [2:0][1:0][PIXELS+1:0] win_rows
);

  localparam int WIDTH = SCAN_WORDS * 32;
  localparam int HISTORY = 2 * SEGMENTS + 1;
  localparam int CENTER = SEGMENTS + 1;

  logic                                  step;
  logic                                  shift_clk;
  logic [$clog2(SEGMENTS + 2)-1:0]       flush_count;
  logic                                  stepped;

  logic [WIDTH-1:0]                      newest;
  logic [HISTORY:1][WIDTH-1:0]           history;
  logic [1:0]                            corner;

  logic [CENTER:0]                       tag_valid;
  logic [CENTER:0][7:0]                  tag_y;
  logic [CENTER:0][SEGMENT_BITS-1:0]     tag_segment;
  logic                                  center_next_first;
  logic [11:0]                           window_next;
  logic [3:0]                            filter_min_next;

  logic                                  top_zero;
  logic                                  bottom_zero;
  logic                                  left_zero;

  function automatic logic [PIXELS-1:0] plane(input logic [WIDTH-1:0] item, input int polarity);
    for (int i = 0; i < PIXELS; i++) begin
      plane[i] = item[32 * (i / 16) + 16 * polarity + i % 16];
    end
  endfunction

  // one step per stream word, then flush steps until the last row is in the middle
  // words of the next window may arrive during the flush and count as its steps
  assign step = st_valid || flush_count != '0;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      flush_count <= '0;
      stepped <= 1'b0;
    end else begin
      stepped <= step;
      if (st_valid && st_last) begin
        flush_count <= ($bits(flush_count))'(SEGMENTS + 1);
      end else if (flush_count != '0) begin
        flush_count <= flush_count - 1'b1;
      end
    end
  end

  efc_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (test_enable),
    .gated_clk   (shift_clk)
  );

  // segment shift registers
  always_ff @(posedge shift_clk) begin
    newest <= st_data;
    history <= {history[HISTORY-1:1], newest};
    corner <= {history[HISTORY][WIDTH-1], history[HISTORY][WIDTH-17]};
  end

  // position tags, one per item up to the middle row
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      tag_valid <= '0;
    end else if (step) begin
      tag_valid <= {tag_valid[CENTER-1:0], st_valid};
    end
  end

  always_ff @(posedge shift_clk) begin
    tag_y <= {tag_y[CENTER-1:0], st_y};
    tag_segment <= {tag_segment[CENTER-1:0], st_segment};
  end

  // window settings from the first read to the first middle item
  assign center_next_first = tag_valid[CENTER-1] && tag_y[CENTER-1] == '0 && tag_segment[CENTER-1] == '0;

  always_ff @(posedge shift_clk) begin
    if (st_first) begin
      window_next <= st_window;
      filter_min_next <= filter_min;
    end
    if (center_next_first) begin
      win_window <= window_next;
      win_filter_min <= filter_min_next;
    end
  end

  // neighbourhood of the middle item
  assign win_valid = stepped && tag_valid[CENTER];
  assign win_y = tag_y[CENTER];
  assign win_segment = tag_segment[CENTER];

  // items outside the window hold stale words, which are masked above row 0,
  // below the last row and left of column 0. the right edge needs no mask
  // because columns 240 to 255 are never written.
  assign top_zero = win_y == '0;
  assign bottom_zero = win_y == 8'(ROWS - 1);
  assign left_zero = win_segment == '0;

  for (genvar polarity = 0; polarity < 2; polarity++) begin : g_polarity
    assign win_rows[0][polarity] = top_zero ? '0 : {
      history[HISTORY-1][16 * polarity],
      plane(history[HISTORY], polarity),
      corner[polarity] && !left_zero
    };

    assign win_rows[1][polarity] = {
      history[CENTER-1][16 * polarity],
      plane(history[CENTER], polarity),
      history[CENTER+1][WIDTH-17+16*polarity] && !left_zero
    };

    assign win_rows[2][polarity] = bottom_zero ? '0 : {
      newest[16 * polarity],
      plane(history[1], polarity),
      history[2][WIDTH-17+16*polarity] && !left_zero
    };
  end

endmodule
