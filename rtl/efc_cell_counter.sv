module efc_cell_counter
  import efc_pkg::*;
#(
  parameter int SCAN_WORDS = efc_pkg::SCAN_WORDS,
  localparam int SEGMENTS = ROW_WORDS / SCAN_WORDS,
  localparam int SEGMENT_BITS = $clog2(SEGMENTS),
  localparam int PIXELS = SCAN_WORDS * 16,
  localparam int CELLS = PIXELS / 4
) (
  input  logic                        clk,
  input  logic                        dp_rst_n,
  input  logic                        test_enable,

  input  logic                        surv_valid,
  input  logic [7:0]                  surv_y,
  input  logic [SEGMENT_BITS-1:0]     surv_segment,
  input  logic [11:0]                 surv_window,
  input  logic [1:0][PIXELS-1:0]      surv_pixels,

  output logic                        cell_valid,
  output logic [5:0]                  cell_row,
  output logic [SEGMENT_BITS-1:0]     cell_segment,
  output logic [11:0]                 cell_window,
  output logic [CELLS-1:0][5:0]       cell_counts
);

  logic                                count_clk;
  logic                                row_start;
  logic [CELLS-1:0][5:0]               sums;
  logic [SEGMENTS-1:0][CELLS-1:0][5:0] ring;

  // survivors of one cell row
  assign row_start = surv_y[1:0] == 2'd0;

  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    logic [3:0] row_count;

    assign row_count = 4'(surv_pixels[0][4*c]) + 4'(surv_pixels[0][4*c+1])
                     + 4'(surv_pixels[0][4*c+2]) + 4'(surv_pixels[0][4*c+3])
                     + 4'(surv_pixels[1][4*c]) + 4'(surv_pixels[1][4*c+1])
                     + 4'(surv_pixels[1][4*c+2]) + 4'(surv_pixels[1][4*c+3]);
    assign sums[c] = (row_start ? 6'd0 : ring[0][c]) + 6'(row_count);
  end

  // accumulators by segment, one turn of the ring per row
  efc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (surv_valid),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    ring <= {sums, ring[SEGMENTS-1:1]};
    cell_row <= surv_y[7:2];
    cell_segment <= surv_segment;
    cell_window <= surv_window;
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= surv_valid && surv_y[1:0] == 2'd3;
    end
  end

  assign cell_counts = ring[SEGMENTS-1];

endmodule
