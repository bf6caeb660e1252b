module efc_window_timer (
  input  logic        clk,
  input  logic        dp_rst_n,

  input  logic [15:0] window_cycles,
  input  logic        sync_en,
  input  logic        win_sync_level,
  input  logic        swap,

  output logic        close_request
);

  logic [15:0] age;
  logic        expired;
  logic        timer_due;
  logic        sync_last;
  logic        sync_rise;

  // Age runs two cycles ahead of the window, so the registered request
  // comes one cycle before the swap and windows are window_cycles long.
  assign timer_due = !swap && !expired && age >= window_cycles;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      age <= 16'd2;
      expired <= 1'b0;
    end else if (swap) begin
      age <= 16'd3;
      expired <= 1'b0;
    end else if (!expired) begin
      age <= age + 1'b1;
      expired <= timer_due;
    end
  end

  // a level already high out of reset is no edge
  assign sync_rise = win_sync_level && !sync_last;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sync_last <= 1'b1;
      close_request <= 1'b0;
    end else begin
      sync_last <= win_sync_level;
      close_request <= timer_due || (sync_en && sync_rise);
    end
  end

endmodule
