module efc_coincidence_filter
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

  input  logic                        win_valid,
  input  logic [7:0]                  win_y,
  input  logic [SEGMENT_BITS-1:0]     win_segment,
  input  logic [11:0]                 win_window,
  input  logic [3:0]                  win_filter_min,
  input  logic [2:0][1:0][PIXELS+1:0] win_rows,

  output logic                        surv_valid,
  output logic [7:0]                  surv_y,
  output logic [SEGMENT_BITS-1:0]     surv_segment,
  output logic [11:0]                 surv_window,
  output logic [1:0][PIXELS-1:0]      surv_pixels
);

  logic                    load_clk;
  logic [1:0][PIXELS-1:0]  survives;

  // neighbour count
  // the column sums include the pixel itself, so a set pixel survives when
  // their total exceeds filter_min
  for (genvar polarity = 0; polarity < 2; polarity++) begin : g_polarity
    logic [PIXELS+1:0][1:0] column;

    for (genvar j = 0; j < PIXELS + 2; j++) begin : g_column
      assign column[j] = 2'(win_rows[0][polarity][j]) + 2'(win_rows[1][polarity][j]) + 2'(win_rows[2][polarity][j]);
    end

    // two pixels share the sum of the two columns between them
    for (genvar i = 0; i < PIXELS; i += 2) begin : g_pair
      logic [2:0] inner;
      logic [3:0] total_left;
      logic [3:0] total_right;

      assign inner = 3'(column[i+1]) + 3'(column[i+2]);
      assign total_left = 4'(column[i]) + 4'(inner);
      assign total_right = 4'(inner) + 4'(column[i+3]);
      assign survives[polarity][i] = win_rows[1][polarity][i+1] && total_left > win_filter_min;
      assign survives[polarity][i+1] = win_rows[1][polarity][i+2] && total_right > win_filter_min;
    end
  end

  // surviving-pixel register
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      surv_valid <= 1'b0;
    end else begin
      surv_valid <= win_valid;
    end
  end

  efc_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (win_valid),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    surv_pixels <= survives;
    surv_y <= win_y;
    surv_segment <= win_segment;
    surv_window <= win_window;
  end

endmodule
