module efc_sensor_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop,
  input  logic        test_enable,

  input  logic        sen_valid,
  input  logic        sen_pol,
  input  logic [7:0]  sen_x,
  input  logic [7:0]  sen_y,

  output logic        fifo_valid,
  output logic [17:0] fifo_data,
  input  logic        fifo_ready,

  output logic [15:0] dropped_gray
);

  logic [1:0]  armed;
  logic        input_valid;
  logic        input_pol;
  logic [7:0]  input_x;
  logic [7:0]  input_y;
  logic        in_range;
  logic        drop;
  logic [15:0] dropped_count;
  logic        drop_last;
  logic        drop_clk;
  logic [1:0]  armed_next;
  logic        input_valid_next;
  logic        fifo_valid_next;
  logic [3:0]  held;

  // stop is CTRL.SEN_RST taken onto sen_clk, which clears the interface at a rising edge; two
  // cycles of arming after rst_n or stop keep the first four sen_clk edges from taking an event
  assign armed_next = stop ? 2'b00 : {armed[0], 1'b1};
  assign input_valid_next = !stop && sen_valid && armed[1];
  assign fifo_valid_next = !stop && input_valid && in_range;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= '0;
    end else begin
      armed <= armed_next;
    end
  end

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    input_pol <= sen_pol;
    input_x <= sen_x;
    input_y <= sen_y;
  end

  // range check
  assign in_range = input_x < 8'd240 && input_y < 8'd180;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_valid <= 1'b0;
    end else begin
      fifo_valid <= fifo_valid_next;
    end
  end

  // the event takes 17 of the 18 bits of a fifo word
  always_ff @(posedge clk) begin
    fifo_data <= {1'b0, input_pol, input_y, input_x};
  end

  // The registers that the drop counter and the event FIFO read keep what the last rising edge of
  // their clock gave them until the next one, so they never change within its setup window; rst_n
  // alone clears them at any time. Checked at both edges of the clock.
  always @(posedge clk) begin
    if (rst_n) begin
      held_from_rise: assert ({armed, input_valid, fifo_valid} == held);
    end
    held = rst_n ? {armed_next, input_valid_next, fifo_valid_next} : 4'b0000;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      held_to_fall: assert ({armed, input_valid, fifo_valid} == held);
    end
  end

  // drop counter and its gray copy, clocked around a drop and held open in reset
  assign drop = fifo_valid && !fifo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_last <= 1'b0;
    end else begin
      drop_last <= drop;
    end
  end

  efc_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop || drop_last || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (drop && dropped_count != 16'hFFFF) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_gray <= '0;
    end else begin
      dropped_gray <= dropped_count ^ (dropped_count >> 1);
    end
  end

endmodule
