`timescale 1ns/1ps

module kolyma_efc_tb;
  import efc_model_pkg::*;

  // registers
  localparam bit [6:0] REG_ID = 7'h00;
  localparam bit [6:0] REG_CTRL = 7'h01;
  localparam bit [6:0] REG_STATUS = 7'h02;
  localparam bit [6:0] REG_WINDOW_CYCLES = 7'h03;
  localparam bit [6:0] REG_FILTER_MIN = 7'h04;
  localparam bit [6:0] REG_IRQ_ENABLE = 7'h05;
  localparam bit [6:0] REG_IRQ_STATUS = 7'h06;
  localparam bit [6:0] REG_HUF_COMMIT = 7'h07;
  localparam bit [6:0] REG_DROPPED_EVENTS = 7'h08;
  localparam bit [6:0] REG_DEFERRED_CLOSES = 7'h09;
  localparam bit [6:0] REG_DROPPED_PACKETS = 7'h0A;
  localparam bit [6:0] REG_WINDOW_NUMBER = 7'h0B;
  localparam bit [6:0] REG_BIST_FAIL = 7'h0C;
  localparam bit [6:0] REG_MAX_SCAN_CYCLES = 7'h0D;
  localparam bit [6:0] REG_HUF_LEN = 7'h20;

  localparam bit [15:0] CTRL_SEN_RST = 16'h0001;
  localparam bit [15:0] CTRL_DP_RST = 16'h0002;
  localparam bit [15:0] CTRL_SYNC_EN = 16'h0004;
  localparam bit [15:0] CTRL_BIST_START = 16'h0008;

  localparam bit [15:0] STATUS_READY = 16'h0001;
  localparam bit [15:0] STATUS_BIST_BUSY = 16'h0002;
  localparam bit [15:0] STATUS_BIST_DONE = 16'h0004;
  localparam bit [15:0] STATUS_BIST_PASS = 16'h0008;
  localparam bit [15:0] STATUS_TABLE_PENDING = 16'h0010;
  localparam bit [15:0] STATUS_TABLE_ID = 16'h0020;
  localparam bit [15:0] STATUS_RUNNING = 16'h0040;

  localparam bit [7:0] IRQ_READY = 8'h01;
  localparam bit [7:0] IRQ_EVENT_DROPPED = 8'h02;
  localparam bit [7:0] IRQ_DEFERRED = 8'h04;
  localparam bit [7:0] IRQ_PACKET_DROPPED = 8'h08;
  localparam bit [7:0] IRQ_BIST_DONE = 8'h10;
  localparam bit [7:0] IRQ_COMMIT_REJECTED = 8'h20;
  localparam bit [7:0] IRQ_LENGTH_REJECTED = 8'h40;
  localparam bit [7:0] IRQ_TABLE_TAKEN = 8'h80;

  // timing rules of the chip, in clk cycles
  localparam int GUARD_CYCLES = 16;
  localparam int MARGIN_CYCLES = 3;
  localparam int WRITE_CYCLES = 8;
  localparam int CLEAR_CYCLES = 720;
  localparam int SCAN_LIMIT = 760;
  localparam int BIST_LIMIT = 6200;
  localparam int BIST_LEAST = 6160;
  localparam int BUILD_CYCLES = 300;
  localparam int REQUIRED_LATENCY = 2000;
  localparam int DP_STOP_CYCLES = WRITE_CYCLES + 4 + 1;
  localparam int SERVE_CYCLES = 1;
  localparam int CLOSE_CYCLES = 2;
  localparam int TAKE_CYCLES = 5;
  localparam int SCAN_SPREAD = 8;
  localparam int SHORT_WINDOW = 800;
  localparam int SCAN_START_OFFSET = 10;

  localparam real SPI_HALF = 20.0;
  localparam real SENSOR_DELAY = 2.0;

  // bench sizes
  localparam int SLOTS = 64;
  localparam int MAX_PROBES = 20;
  localparam int EPOCH_SPAN = 4096;

  // event kinds
  localparam int KIND_NONE = 0;
  localparam int KIND_CERTAIN = 1;
  localparam int KIND_PHANTOM = 2;
  localparam int KIND_PROBE = 3;
  localparam int KIND_DROP = 4;
  localparam int KIND_IGNORE = 5;
  localparam int KIND_MAYBE = 6;
  localparam int KIND_OUT_OF_RANGE = 7;
  localparam int KIND_SWAP_PROBE = 8;

  // sensor modes
  localparam int MODE_QUIET = 0;
  localparam int MODE_TRAFFIC = 1;
  localparam int MODE_PHANTOM = 2;
  localparam int MODE_MAYBE = 3;
  localparam int MODE_DROP = 4;
  localparam int MODE_IGNORE = 5;

  // zones
  localparam int ZONE_NONE = 0;
  localparam int ZONE_BEFORE = 1;
  localparam int ZONE_START = 2;
  localparam int ZONE_SAFE = 3;
  localparam int ZONE_GUARD = 4;

  // datapath states
  localparam int DP_OFF = 0;
  localparam int DP_RUNNING = 1;
  localparam int DP_HELD = 2;

  // host window at the pins
  localparam real BUS_SETUP_NS = 4.0;
  localparam real BUS_HOLD_NS = 1.0;

  logic clk = 1'b0;
  logic sen_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sen_valid = 1'b0;
  logic sen_pol = 1'b0;
  logic [7:0] sen_x = 8'd0;
  logic [7:0] sen_y = 8'd0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic win_sync = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_in = 1'b0;
  wire out_clk;
  wire out_valid;
  wire [15:0] out_data;
  wire spi_miso;
  wire irq;
  wire scan_out;
  wire bist_pass;

  kolyma_efc dut (
    .sen_clk(sen_clk),
    .sen_valid(sen_valid),
    .sen_pol(sen_pol),
    .sen_x(sen_x),
    .sen_y(sen_y),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .win_sync(win_sync),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_pass(bist_pass)
  );

  // every input pin is written by this process, after a #0, from values that the bench class sets. Verilator can
  // leave logic stale when class code writes a signal that feeds the design directly.
  logic drive_rst_n = 1'b0;
  logic drive_sen_valid = 1'b0;
  logic drive_sen_pol = 1'b0;
  logic [7:0] drive_sen_x = 8'd0;
  logic [7:0] drive_sen_y = 8'd0;
  logic drive_spi_sck = 1'b0;
  logic drive_spi_cs_n = 1'b1;
  logic drive_spi_mosi = 1'b0;
  logic drive_win_sync = 1'b0;
  logic drive_test_mode = 1'b0;
  logic drive_scan_en = 1'b0;
  logic drive_scan_in = 1'b0;
  int drive_count = 0;
  event drive_event;

  initial
    forever begin
      int seen;
      @(drive_event);
      do begin
        seen = drive_count;
        #0;
        rst_n = drive_rst_n;
        sen_valid = drive_sen_valid;
        sen_pol = drive_sen_pol;
        sen_x = drive_sen_x;
        sen_y = drive_sen_y;
        spi_sck = drive_spi_sck;
        spi_cs_n = drive_spi_cs_n;
        spi_mosi = drive_spi_mosi;
        win_sync = drive_win_sync;
        test_mode = drive_test_mode;
        scan_en = drive_scan_en;
        scan_in = drive_scan_in;
      end while (drive_count != seen);
    end

  // clocks
  real clk_period = 10.0;
  real sen_period = 10.05;

  // this phase keeps every sen_clk edge apart from every clk edge, so no sample meets a change
  real sen_phase = 3.333;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 10.0;
    // sen_clk must not be faster than clk, so it runs 0.5% slower and its phase to clk drifts through every value
    sen_period = clk_period * 1.005;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(sen_phase);
    forever begin
      sen_clk = ~sen_clk;
      #(sen_period / 2.0);
    end
  end

  clocking rx_cb @(posedge out_clk);
    input out_valid;
    input out_data;
  endclocking

  // the bench is a class, since Verilator inlines module tasks into their callers and the one process that runs
  // every test would then take many minutes to compile. class methods stay out of line.
  class efc_bench;

    // run settings
    string test_name = "workload";
    int seed = 1;
    real watchdog_ns = 400000.0;

    // failures

    int error_count = 0;
    bit test_done = 1'b0;

    function automatic void fail(string text);
      $display("ERROR at %0.1f ns: %s", $realtime, text);
      error_count++;
    endfunction

    task automatic finish_test();
      if (bus_edges_checked == 0)
        fail("no rising out_clk edge was checked against the bus window");
      $display("bus window: %0d rising out_clk edges and %0d bus changes checked", bus_edges_checked,
               bus_changes_checked);
      test_done = 1'b1;
      if (error_count == 0) begin
        $display("test %s passed at %0.1f ns", test_name, $realtime);
        $display("BENCH PASS");
      end else
        $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $finish;
    endtask

    // stop soon after the first error so that a mutant costs little time
    task automatic stop_on_error();
      while (error_count == 0)
        #100.0;
      #2000;
      if (!test_done) begin
        test_done = 1'b1;
        $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
        $finish;
      end
    endtask

    task automatic watchdog();
      #1.0;
      #(watchdog_ns);
      if (!test_done) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        test_done = 1'b1;
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    endtask

    function automatic void drive();
      drive_count++;
      -> drive_event;
    endfunction

    // random numbers

    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic int unsigned random_word();
      random_state ^= random_state >> 12;
      random_state ^= random_state << 25;
      random_state ^= random_state >> 27;
      return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function automatic int random_range(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    function automatic real random_unit();
      return real'(random_word() & 32'hFFFFFF) / 16777216.0;
    endfunction

    // clocks

    int reset_clk_edges = 0;
    int reset_sen_edges = 0;

    task automatic count_clk_edges();
      forever begin
        @(posedge clk);
        if (!rst_n)
          reset_clk_edges++;
      end
    endtask

    task automatic count_sen_edges();
      forever begin
        @(posedge sen_clk);
        if (!rst_n)
          reset_sen_edges++;
      end
    endtask

    task automatic wait_until(real moment);
      if (moment > $realtime)
        #(moment - $realtime);
    endtask

    task automatic wait_planned(real moment, string what);
      if ($realtime > moment + 0.01)
        fail($sformatf("bench: %s began %0.0f ns later than planned", what, $realtime - moment));
      wait_until(moment);
    endtask

    task automatic wait_cycles(int cycles);
      #(cycles * clk_period);
    endtask

    function automatic real cycles(real count);
      return count * clk_period;
    endfunction

    // distance from a moment to the nearest edge of either clock
    function automatic real edge_distance(real moment);
      real half_clk = clk_period / 2.0;
      real half_sen = sen_period / 2.0;
      real into_clk = moment - half_clk * $floor(moment / half_clk);
      real into_sen = (moment - sen_phase) - half_sen * $floor((moment - sen_phase) / half_sen);
      real nearest = into_clk < half_clk - into_clk ? into_clk : half_clk - into_clk;
      if (into_sen < nearest)
        nearest = into_sen;
      if (half_sen - into_sen < nearest)
        nearest = half_sen - into_sen;
      return nearest;
    endfunction

    function automatic real safe_moment(real moment);
      while (edge_distance(moment) < 0.8)
        moment += 0.7;
      return moment;
    endfunction

    // SPI edges come in steps of 20 ns, so a frame that starts clear of clk edges stays clear of them
    function automatic real spi_start(real moment, real offset = 1.3);
      real half_clk = clk_period / 2.0;
      real into = moment - half_clk * $floor(moment / half_clk);
      real aligned;
      if (into >= 0.8 && into <= half_clk - 0.8)
        return moment;
      aligned = half_clk * $floor(moment / half_clk) + offset;
      return aligned < moment ? aligned + half_clk : aligned;
    endfunction

    task automatic spi_align(real offset);
      real half_clk = clk_period / 2.0;
      real moment = half_clk * $floor($realtime / half_clk) + offset;
      if (moment < $realtime)
        moment += half_clk;
      wait_until(moment);
    endtask

    // spi host

    bit spi_busy = 1'b0;
    real spi_edge24 = 0.0;

    task automatic spi_frame(input bit read, input bit [6:0] address, input bit [15:0] data, input int edges,
                             output bit [15:0] value);
      bit [23:0] outgoing = {read, address, read ? 16'(random_word()) : data};
      bit [15:0] launched = '0;
      bit before_rise, before_fall;

      if (spi_busy)
        fail("bench: overlapping SPI frames");
      spi_busy = 1'b1;
      wait_until(spi_start($realtime));
      value = '0;
      if (spi_miso !== 1'b0)
        fail("spi_miso is not 0 while spi_cs_n is high");

      drive_spi_cs_n = 1'b0;
      for (int edge_number = 1; edge_number <= edges; edge_number++) begin
        drive_spi_mosi = edge_number <= 24 ? outgoing[24 - edge_number] : random_word() % 2;
        drive();
        #(SPI_HALF);
        before_rise = spi_miso;
        drive_spi_sck = 1'b1;
        drive();
        if (edge_number == 24)
          spi_edge24 = $realtime;
        #(SPI_HALF - 1.0);
        before_fall = spi_miso;
        #1.0;
        drive_spi_sck = 1'b0;

        // bit 15 is launched just after edge 16 and sampled by the host at edge 17
        if (read && edge_number >= 17 && edge_number <= 32)
          value[32 - edge_number] = before_rise;
        else if (before_rise !== 1'b0)
          fail($sformatf("spi_miso is %b before edge %0d of a %s frame", before_rise, edge_number, read ? "read" : "write"));
        if (read && edge_number >= 16 && edge_number <= 31)
          launched[31 - edge_number] = before_fall;
        else if (before_fall !== 1'b0)
          fail($sformatf("spi_miso is %b after edge %0d of a %s frame", before_fall, edge_number, read ? "read" : "write"));
      end

      // a bit must hold from just after its launching edge to its sampling edge
      for (int edge_number = 16; edge_number <= 31 && edge_number < edges; edge_number++)
        if (read && launched[31 - edge_number] !== value[31 - edge_number])
          fail($sformatf("spi_miso bit %0d of a read of %02h changed between edges %0d and %0d", 31 - edge_number, address,
                         edge_number, edge_number + 1));

      drive_spi_mosi = 1'b0;
      drive_spi_cs_n = 1'b1;
      drive();
      #40.0;
      spi_busy = 1'b0;
    endtask

    task automatic spi_write_raw(bit [6:0] address, bit [15:0] data, int edges = 24);
      bit [15:0] unused;
      spi_frame(1'b0, address, data, edges, unused);
    endtask

    task automatic spi_read_raw(bit [6:0] address, output bit [15:0] value, input int edges = 32);
      spi_frame(1'b1, address, 16'h0000, edges, value);
    endtask

    // register shadows and expectations

    bit [15:0] ctrl_shadow = '0;
    bit [15:0] window_cycles_shadow = 16'd1000;
    int filter_shadow = 1;
    bit [7:0] irq_enable_shadow = '0;
    lengths_t length_registers;

    bit [7:0] irq_expect = '0;
    bit [7:0] irq_maybe = '0;

    real filter_change_time [$];
    int filter_change_value [$];
    int filter_change_window [$];

    lengths_t table_lengths [2];
    bit table_current = 1'b0;
    bit table_pending = 1'b0;
    lengths_t table_pending_lengths;
    real table_commit_time = 0.0;
    int tables_taken = 0;

    int drop_certain = 0;
    int drop_uncertain = 0;
    int probe_counted = 0;
    int probe_unresolved = 0;

    int datapath_state = DP_OFF;
    bit [15:0] bist_status = '0;
    bit bist_pass_expect = 1'b0;

    function automatic int clamp_filter(bit [15:0] data);
      int value = data[3:0];
      if (value == 0)
        return 1;
      if (value > 8)
        return 8;
      return value;
    endfunction

    task automatic reg_write(bit [6:0] address, bit [15:0] data);
      spi_write_raw(address, data);
      apply_write(address, data, spi_edge24);
    endtask

    function automatic void apply_write(bit [6:0] address, bit [15:0] data, real moment);
      case (address)
        REG_CTRL: ctrl_shadow = data & (CTRL_SEN_RST | CTRL_DP_RST | CTRL_SYNC_EN);
        REG_WINDOW_CYCLES: window_cycles_shadow = data < 16 ? 16'd16 : data;
        REG_FILTER_MIN: begin
          filter_shadow = clamp_filter(data);
          filter_change_time.push_back(moment);
          filter_change_value.push_back(filter_shadow);
          filter_change_window.push_back(-1);
        end
        REG_IRQ_ENABLE: irq_enable_shadow = data[7:0];
        REG_IRQ_STATUS: begin
          irq_expect &= ~data[7:0];
          irq_maybe &= ~data[7:0];
        end
        REG_HUF_COMMIT:
          if (data[0]) begin
            if (table_pending || !table_valid(length_registers))
              irq_expect |= IRQ_COMMIT_REJECTED;
            else begin
              table_pending = 1'b1;
              table_pending_lengths = length_registers;
              table_commit_time = moment;
              irq_maybe |= IRQ_TABLE_TAKEN;
            end
          end
        default:
          if (address >= REG_HUF_LEN && address <= REG_HUF_LEN + 32) begin
            if (table_pending)
              irq_expect |= IRQ_LENGTH_REJECTED;
            else
              length_registers[address - REG_HUF_LEN] = data[3:0];
          end
      endcase
    endfunction

    task automatic reg_read(bit [6:0] address, output bit [15:0] value);
      spi_read_raw(address, value);
    endtask

    task automatic reg_expect(bit [6:0] address, bit [15:0] expected, bit [15:0] care = 16'hFFFF, string what = "");
      bit [15:0] value;
      reg_read(address, value);
      if ((value & care) != (expected & care))
        fail($sformatf("register %02h%s reads %04h, expected %04h (mask %04h)", address, what == "" ? "" : {" ", what},
                       value, expected, care));
    endtask

    task automatic reg_read_check_irq(output bit [15:0] status);
      reg_read(REG_IRQ_STATUS, status);
      if (irq !== |(status[7:0] & irq_enable_shadow))
        fail($sformatf("irq is %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", irq, status[7:0], irq_enable_shadow));
    endtask

    task automatic check_irq_status(string what = "");
      bit [15:0] value;
      bit [7:0] care = ~irq_maybe;
      reg_read_check_irq(value);
      if (value[15:8] != 0 || (value[7:0] & care) != (irq_expect & care))
        fail($sformatf("IRQ_STATUS%s reads %04h, expected %02h with bits %02h either way", what == "" ? "" : {" ", what},
                       value, irq_expect, irq_maybe));
    endtask

    function automatic bit [15:0] expected_status(output bit [15:0] care);
      bit [15:0] value = bist_status;
      care = 16'hFFFF;
      if (datapath_state == DP_RUNNING)
        value |= STATUS_READY | STATUS_RUNNING;
      else if (datapath_state == DP_HELD)
        value |= STATUS_READY;
      if (table_pending)
        value |= STATUS_TABLE_PENDING;
      if (table_current)
        value |= STATUS_TABLE_ID;
      return value;
    endfunction

    task automatic check_status(string what = "");
      bit [15:0] care;
      bit [15:0] value = expected_status(care);
      reg_expect(REG_STATUS, value, care, {"(STATUS) ", what});
    endtask

    task automatic check_dropped_events(string what = "");
      bit [15:0] value;
      int low = drop_certain + probe_counted;
      int high = low + drop_uncertain + probe_unresolved;
      reg_read(REG_DROPPED_EVENTS, value);
      if (high > 16'hFFFF)
        high = 16'hFFFF;
      if (low > 16'hFFFF)
        low = 16'hFFFF;
      if (value < low || value > high)
        fail($sformatf("DROPPED_EVENTS%s reads %0d, expected %0d to %0d", what == "" ? "" : {" ", what}, value, low, high));
    endtask

    // schedule of the datapath windows

    bit epoch_active = 1'b0;
    int epoch_index = 0;
    real start_min = 0.0;
    real start_max = 0.0;
    real boundary_min [$];
    real boundary_max [$];
    bit schedule_periodic = 1'b0;
    real period_min = 0.0;
    real period_max = 0.0;
    real last_take = 0.0;
    real last_certain_take = 0.0;

    function automatic real guard_time();
      return cycles(GUARD_CYCLES + MARGIN_CYCLES);
    endfunction

    function automatic void extend_schedule(real moment);
      while (schedule_periodic && boundary_max.size() > 0 && boundary_min[$] < moment + cycles(4000)) begin
        boundary_min.push_back(boundary_min[$] + period_min);
        boundary_max.push_back(boundary_max[$] + period_max);
      end
    endfunction

    function automatic void begin_epoch(real earliest, real latest);
      epoch_active = 1'b1;
      epoch_index++;
      start_min = earliest;
      start_max = latest;
      boundary_min = {};
      boundary_max = {};
      schedule_periodic = 1'b0;
      rx_next = epoch_index * EPOCH_SPAN;
      rx_open = 1'b1;
      quiet_from = 1.0e12;
      datapath_state = DP_RUNNING;
    endfunction

    // timer closes from window number on
    function automatic void schedule_timer(int number, real first_min, real first_max, real period_cycles,
                                           real spread_cycles);
      if (first_min - guard_time() < last_take && epoch_active)
        fail("bench: a close was scheduled after events were placed around it");
      while (boundary_min.size() > number) begin
        void'(boundary_min.pop_back());
        void'(boundary_max.pop_back());
      end
      if (boundary_min.size() != number)
        fail("bench: the schedule has a gap");
      boundary_min.push_back(first_min);
      boundary_max.push_back(first_max);
      schedule_periodic = 1'b1;
      period_min = cycles(period_cycles);
      period_max = cycles(period_cycles + spread_cycles);
    endfunction

    function automatic void schedule_close(int number, real close_min, real close_max);
      if (close_min - guard_time() < last_take && epoch_active)
        fail("bench: a close was scheduled after events were placed around it");
      while (boundary_min.size() > number) begin
        void'(boundary_min.pop_back());
        void'(boundary_max.pop_back());
      end
      if (boundary_min.size() != number)
        fail("bench: the schedule has a gap");
      boundary_min.push_back(close_min);
      boundary_max.push_back(close_max);
      schedule_periodic = 1'b0;
    endfunction

    function automatic void schedule_stop(int number);
      while (boundary_min.size() > number) begin
        void'(boundary_min.pop_back());
        void'(boundary_max.pop_back());
      end
      schedule_periodic = 1'b0;
    endfunction

    function automatic void classify(real take, output int zone, output int number);
      number = 0;
      if (!epoch_active) begin
        zone = ZONE_NONE;
        return;
      end
      if (take < start_min - cycles(MARGIN_CYCLES)) begin
        zone = ZONE_BEFORE;
        return;
      end
      if (take < start_max + guard_time()) begin
        zone = ZONE_START;
        return;
      end
      extend_schedule(take);
      while (number < boundary_min.size() && boundary_max[number] + guard_time() <= take)
        number++;
      if (number < boundary_min.size() && take > boundary_min[number] - guard_time())
        zone = ZONE_GUARD;
      else
        zone = ZONE_SAFE;
    endfunction

    // window open at a moment, a close counted once it is certain
    function automatic int window_at(real moment);
      int number = 0;
      extend_schedule(moment);
      while (number < boundary_min.size() && boundary_max[number] < moment)
        number++;
      return number;
    endfunction

    function automatic void cover_window(int number);
      while (schedule_periodic && boundary_min.size() > 0 && boundary_min.size() <= number) begin
        boundary_min.push_back(boundary_min[$] + period_min);
        boundary_max.push_back(boundary_max[$] + period_max);
      end
    endfunction

    // latest start of a window
    function automatic real window_start(int number);
      if (number == 0)
        return start_max;
      cover_window(number - 1);
      return number - 1 < boundary_max.size() ? boundary_max[number - 1] : 1.0e12;
    endfunction

    // earliest close of a window
    function automatic real window_close(int number);
      cover_window(number);
      return number < boundary_min.size() ? boundary_min[number] : 1.0e12;
    endfunction

    // no close within span_ns
    task automatic avoid_closes(real span_ns);
      int number;
      forever begin
        number = window_at($realtime);
        if (!epoch_active || number >= boundary_min.size() || boundary_min[number] - guard_time() > $realtime + span_ns)
          break;
        wait_until(boundary_max[number] + guard_time());
      end
    endtask

    // windows

    int slot_id [SLOTS];
    bit slot_waiting [SLOTS];
    bit slot_cut [SLOTS];
    bitmap_t certain_map [SLOTS];
    bitmap_t phantom_map [SLOTS];
    int probe_count [SLOTS];
    int probe_x [SLOTS][MAX_PROBES];
    int probe_y [SLOTS][MAX_PROBES];
    bit probe_pol [SLOTS][MAX_PROBES];
    int probe_link [SLOTS][MAX_PROBES];
    bit probe_second [SLOTS][MAX_PROBES];

    // a probe taken at a swap is linked to both windows, and must be found in exactly one of them
    int link_state [$];

    function automatic int global_id(int number);
      return epoch_index * EPOCH_SPAN + number;
    endfunction

    function automatic int touch_window(int id);
      int slot = id % SLOTS;
      if (slot_id[slot] != id) begin
        if (slot_waiting[slot] && slot_id[slot] >= 0)
          fail($sformatf("bench: window %0d was still waiting for its packet", slot_id[slot] % EPOCH_SPAN));
        slot_id[slot] = id;
        slot_waiting[slot] = 1'b1;
        slot_cut[slot] = 1'b0;
        probe_count[slot] = 0;
        map_clear(certain_map[slot]);
        map_clear(phantom_map[slot]);
      end
      return slot;
    endfunction

    function automatic bit certain_fits(int number, int x, int y, bit pol);
      int slot = touch_window(global_id(number));
      for (int dy = -1; dy <= 1; dy++)
        for (int dx = -1; dx <= 1; dx++)
          if (map_get(phantom_map[slot], x + dx, y + dy, pol))
            return 1'b0;
      return 1'b1;
    endfunction

    function automatic bit phantom_fits(int first, int last, int x, int y, bit pol);
      for (int number = first; number <= last; number++) begin
        int slot = touch_window(global_id(number));
        for (int dy = -1; dy <= 1; dy++)
          for (int dx = -1; dx <= 1; dx++) begin
            if (map_get(certain_map[slot], x + dx, y + dy, pol))
              return 1'b0;
            if ((dx != 0 || dy != 0) && map_get(phantom_map[slot], x + dx, y + dy, pol))
              return 1'b0;
          end
      end
      return 1'b1;
    endfunction

    function automatic void place_certain(int number, int x, int y, bit pol);
      int slot = touch_window(global_id(number));
      map_set(certain_map[slot], x, y, pol);
    endfunction

    function automatic void place_phantom(int first, int last, int x, int y, bit pol);
      for (int number = first; number <= last; number++) begin
        int slot = touch_window(global_id(number));
        map_set(phantom_map[slot], x, y, pol);
      end
    endfunction

    function automatic void place_probe(int number, int x, int y, bit pol, int link = -1, bit second = 1'b0);
      int slot = touch_window(global_id(number));
      if (probe_count[slot] == MAX_PROBES) begin
        fail("bench: too many probes in one window");
        return;
      end
      probe_x[slot][probe_count[slot]] = x;
      probe_y[slot][probe_count[slot]] = y;
      probe_pol[slot][probe_count[slot]] = pol;
      probe_link[slot][probe_count[slot]] = link;
      probe_second[slot][probe_count[slot]] = second;
      probe_count[slot]++;
      if (link < 0) begin
        probe_unresolved++;
        irq_maybe |= IRQ_EVENT_DROPPED;
      end
    endfunction

    // scene for the generated events

    int blob_count = 0;
    real blob_x [8];
    real blob_y [8];
    real blob_vx [8];
    real blob_vy [8];
    real blob_radius [8];
    real scene_time = 0.0;
    int noise_percent = 20;
    int out_of_range_percent = 0;
    bit visible_only = 1'b0;
    bit phantom_near = 1'b0;
    int region_x0 = 0;
    int region_x1 = COLUMNS - 1;
    int region_y0 = 0;
    int region_y1 = ROWS - 1;
    int keep_out_count = 0;
    int keep_x0 [8];
    int keep_x1 [8];
    int keep_y0 [8];
    int keep_y1 [8];

    function automatic void scene_clear();
      blob_count = 0;
      noise_percent = 20;
      out_of_range_percent = 0;
      visible_only = 1'b0;
      phantom_near = 1'b0;
      region_x0 = 0;
      region_x1 = COLUMNS - 1;
      region_y0 = 0;
      region_y1 = ROWS - 1;
      keep_out_count = 0;
      scene_time = $realtime;
    endfunction

    function automatic void scene_blob(real x, real y, real speed_x, real speed_y, real radius);
      if (blob_count == 8)
        return;
      blob_x[blob_count] = x;
      blob_y[blob_count] = y;
      blob_vx[blob_count] = speed_x;
      blob_vy[blob_count] = speed_y;
      blob_radius[blob_count] = radius;
      blob_count++;
    endfunction

    // blobs move in pixels per 10 us
    function automatic void scene_random(int count, real radius_low, real radius_high);
      for (int b = 0; b < count; b++)
        scene_blob(region_x0 + random_unit() * (region_x1 - region_x0), region_y0 + random_unit() * (region_y1 - region_y0),
                   (random_unit() - 0.5) * 24.0, (random_unit() - 0.5) * 24.0,
                   radius_low + random_unit() * (radius_high - radius_low));
    endfunction

    function automatic void keep_out(int x0, int y0, int x1, int y1);
      if (keep_out_count == 8) begin
        fail("bench: too many keep-out areas");
        return;
      end
      keep_x0[keep_out_count] = x0;
      keep_y0[keep_out_count] = y0;
      keep_x1[keep_out_count] = x1;
      keep_y1[keep_out_count] = y1;
      keep_out_count++;
    endfunction

    function automatic bit kept_out(int x, int y);
      for (int k = 0; k < keep_out_count; k++)
        if (x >= keep_x0[k] - 1 && x <= keep_x1[k] + 1 && y >= keep_y0[k] - 1 && y <= keep_y1[k] + 1)
          return 1'b1;
      return 1'b0;
    endfunction

    function automatic real reflect(real position, real low, real high);
      real span = high - low;
      real folded;
      if (span <= 0.0)
        return low;
      folded = position - low;
      folded = folded - 2.0 * span * $floor(folded / (2.0 * span));
      return folded > span ? low + 2.0 * span - folded : low + folded;
    endfunction

    function automatic real spread();
      return (random_unit() + random_unit() + random_unit() + random_unit() - 2.0) * 0.87;
    endfunction

    function automatic bit event_candidate(real take, output int x, output int y, output bit pol);
      if (blob_count == 0 || random_range(0, 99) < noise_percent) begin
        x = random_range(region_x0, region_x1);
        y = random_range(region_y0, region_y1);
        pol = random_word() % 2;
      end else begin
        int b = random_range(0, blob_count - 1);
        real elapsed = (take - scene_time) / 10000.0;
        real centre_x = reflect(blob_x[b] + blob_vx[b] * elapsed, region_x0, region_x1);
        real centre_y = reflect(blob_y[b] + blob_vy[b] * elapsed, region_y0, region_y1);
        real dx = spread() * blob_radius[b];
        real dy = spread() * blob_radius[b];
        x = int'($floor(centre_x + dx + 0.5));
        y = int'($floor(centre_y + dy + 0.5));
        pol = (dx * blob_vx[b] + dy * blob_vy[b] >= 0.0) ^ (random_range(0, 7) == 0);
      end
      if (x < region_x0 || x > region_x1 || y < region_y0 || y > region_y1)
        return 1'b0;
      if (visible_only && (x % 8 > 3 || y % 8 > 3))
        return 1'b0;
      return !kept_out(x, y);
    endfunction

    function automatic void phantom_candidate(output int x, output int y, output bit pol);
      pol = random_word() % 2;
      if (phantom_near) begin
        y = random_range(region_y0, region_y1);
        x = 8 * random_range(0, COLUMNS / 8 - 1) + random_range(5, 6);
      end else begin
        x = random_range(0, COLUMNS - 1);
        y = random_range(0, ROWS - 1);
      end
    endfunction

    // sensor bus

    typedef struct {
      int kind;
      int x;
      int y;
      bit pol;
      int gap;
      real not_before;
    } scripted_t;

    scripted_t script [$];
    int script_gap = 0;
    int sensor_mode = MODE_QUIET;
    int events_sent = 0;
    int phantom_first = -1;
    int phantom_last = -1;
    int phantom_x = 0;
    int phantom_y = 0;
    bit phantom_pol = 1'b0;

    function automatic void push_event(int kind, int x, int y, bit pol, int gap = 0, real not_before = 0.0);
      scripted_t entry;
      entry.kind = kind;
      entry.x = x;
      entry.y = y;
      entry.pol = pol;
      entry.gap = gap;
      entry.not_before = not_before;
      script.push_back(entry);
    endfunction

    function automatic void window_range(int zone, int number, output int first, output int last);
      first = number;
      last = zone == ZONE_GUARD ? number + 1 : number;
    endfunction

    // a don't-care event: an isolated pixel that survives in no window and supports no other pixel
    function automatic bit make_phantom(int zone, int number, output int x, output int y, output bit pol);
      int first, last;
      if (zone == ZONE_START)
        number = 0;
      window_range(zone, number, first, last);
      if (zone == ZONE_NONE || zone == ZONE_BEFORE) begin
        x = random_range(0, COLUMNS - 1);
        y = random_range(0, ROWS - 1);
        pol = random_word() % 2;
        return 1'b1;
      end
      for (int attempt = 0; attempt < 4; attempt++) begin
        phantom_candidate(x, y, pol);
        if (!kept_out(x, y) && phantom_fits(first, last, x, y, pol)) begin
          place_phantom(first, last, x, y, pol);
          phantom_first = global_id(first);
          phantom_last = global_id(last);
          phantom_x = x;
          phantom_y = y;
          phantom_pol = pol;
          return 1'b1;
        end
      end
      if (phantom_first == global_id(first) && phantom_last == global_id(last)) begin
        x = phantom_x;
        y = phantom_y;
        pol = phantom_pol;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function automatic int generated_event(real take, output int x, output int y, output bit pol);
      int zone, number;
      case (sensor_mode)
        MODE_TRAFFIC: begin
          if (out_of_range_percent > 0 && random_range(0, 99) < out_of_range_percent)
            return KIND_OUT_OF_RANGE;
          classify(take, zone, number);
          if (zone == ZONE_SAFE) begin
            for (int attempt = 0; attempt < 8; attempt++)
              if (event_candidate(take, x, y, pol) && certain_fits(number, x, y, pol))
                return KIND_CERTAIN;
            return make_phantom(zone, number, x, y, pol) ? KIND_PHANTOM : KIND_NONE;
          end
          if (zone == ZONE_GUARD)
            return make_phantom(zone, number, x, y, pol) ? KIND_PHANTOM : KIND_NONE;
          return KIND_NONE;
        end
        MODE_PHANTOM, MODE_MAYBE: begin
          classify(take, zone, number);
          if (!make_phantom(zone, number, x, y, pol))
            return KIND_NONE;
          return sensor_mode == MODE_MAYBE ? KIND_MAYBE : KIND_PHANTOM;
        end
        MODE_DROP: begin
          x = random_range(0, COLUMNS - 1);
          y = random_range(0, ROWS - 1);
          pol = random_word() % 2;
          return KIND_DROP;
        end
        MODE_IGNORE: begin
          x = random_range(1, COLUMNS - 2);
          y = random_range(1, ROWS - 2);
          pol = random_word() % 2;
          return KIND_IGNORE;
        end
        default:
          return KIND_NONE;
      endcase
    endfunction

    function automatic void out_of_range_pixel(output int x, output int y);
      case (random_range(0, 2))
        0: begin
          x = random_range(COLUMNS, 255);
          y = random_range(0, ROWS - 1);
        end
        1: begin
          x = random_range(0, COLUMNS - 1);
          y = random_range(ROWS, 255);
        end
        default: begin
          x = random_range(COLUMNS, 255);
          y = random_range(ROWS, 255);
        end
      endcase
    endfunction

    // expected outcome of one event
    function automatic bit account_event(int kind, real take, int x, int y, bit pol, bit scripted);
      int zone, number, first, last;
      classify(take, zone, number);
      case (kind)
        KIND_CERTAIN: begin
          if (zone != ZONE_SAFE) begin
            fail($sformatf("bench: event at (%0d, %0d) taken at %0.1f ns falls where its window is uncertain", x, y, take));
            return 1'b0;
          end
          if (scripted && !certain_fits(number, x, y, pol))
            fail($sformatf("bench: event at (%0d, %0d) touches a don't-care pixel", x, y));
          place_certain(number, x, y, pol);
          last_take = take;
          last_certain_take = take;
        end
        KIND_PHANTOM, KIND_MAYBE: begin
          if (scripted) begin
            if (zone == ZONE_START)
              number = 0;
            window_range(zone, number, first, last);
            if (zone != ZONE_NONE && zone != ZONE_BEFORE) begin
              if (!phantom_fits(first, last, x, y, pol))
                fail($sformatf("bench: don't-care event at (%0d, %0d) is not isolated", x, y));
              place_phantom(first, last, x, y, pol);
            end
          end
          if (kind == KIND_MAYBE || zone == ZONE_START || zone == ZONE_BEFORE) begin
            drop_uncertain++;
            irq_maybe |= IRQ_EVENT_DROPPED;
          end
          if (zone != ZONE_NONE)
            last_take = take;
        end
        KIND_SWAP_PROBE: begin
          if (zone == ZONE_GUARD) begin
            link_state.push_back(0);
            place_probe(number, x, y, pol, link_state.size() - 1);
            place_probe(number + 1, x, y, pol, link_state.size() - 1, 1'b1);
          end else if (zone == ZONE_SAFE)
            place_certain(number, x, y, pol);
          else
            fail("bench: swap probe outside the windows");
          last_take = take;
          last_certain_take = take;
        end
        KIND_PROBE: begin
          if (zone == ZONE_START)
            number = 0;
          else if (zone != ZONE_SAFE) begin
            fail("bench: probe event where its window is uncertain");
            return 1'b0;
          end
          place_probe(number, x, y, pol);
          last_take = take;
          last_certain_take = take;
        end
        KIND_DROP: begin
          drop_certain++;
          irq_expect |= IRQ_EVENT_DROPPED;
        end
        default: ;
      endcase
      return 1'b1;
    endfunction

    real mode_switch_time = 1.0e12;
    int mode_switch_to = MODE_QUIET;

    function automatic void switch_mode_at(real moment, int mode);
      mode_switch_time = moment;
      mode_switch_to = mode;
    endfunction

    function automatic void drive_sensor(real take);
      int kind = KIND_NONE;
      int x = 0;
      int y = 0;
      bit pol = 1'b0;
      bit scripted = 1'b0;

      if (take >= mode_switch_time) begin
        sensor_mode = mode_switch_to;
        mode_switch_time = 1.0e12;
      end
      if (script.size() > 0 && script[0].not_before <= take) begin
        if (script_gap < script[0].gap)
          script_gap++;
        else begin
          kind = script[0].kind;
          x = script[0].x;
          y = script[0].y;
          pol = script[0].pol;
          scripted = 1'b1;
          script_gap = 0;
          void'(script.pop_front());
        end
      end else
        kind = generated_event(take, x, y, pol);

      if (kind == KIND_OUT_OF_RANGE && !scripted)
        out_of_range_pixel(x, y);
      if (kind != KIND_NONE && account_event(kind, take, x, y, pol, scripted)) begin
        drive_sen_valid = 1'b1;
        drive_sen_x = 8'(x);
        drive_sen_y = 8'(y);
        drive_sen_pol = pol;
        events_sent++;
      end else begin
        drive_sen_valid = 1'b0;
        drive_sen_x = 8'(random_word());
        drive_sen_y = 8'(random_word());
        drive_sen_pol = random_word() % 2;
      end
      drive();
    endfunction

    task automatic sensor_driver();
      forever begin
        @(posedge sen_clk);
        #(SENSOR_DELAY);
        drive_sensor($realtime - SENSOR_DELAY + sen_period);
      end
    endtask

    task automatic wait_script_empty();
      while (script.size() > 0)
        @(posedge sen_clk);
      @(posedge sen_clk);
    endtask

    // output bus

    bit rx_armed = 1'b0;
    bit rx_open = 1'b0;
    bit rx_active = 1'b0;
    int rx_next = 0;
    int rx_idle = 1;
    int rx_halves = 0;
    int rx_length = 0;
    bit [15:0] rx_high = '0;
    words_t rx_words;
    real cut_from = -1.0;
    real cut_until = -1.0;
    real quiet_from = 1.0e12;
    int packets_checked = 0;
    int longest_packet = 0;
    int packets_cut = 0;
    int shortest_gap = 0;
    bit verbose = 1'b0;

    task automatic receiver();
      forever begin
        @(rx_cb);
        if (!rst_n || !rx_armed) begin
          rx_active = 1'b0;
          rx_idle = 1;
        end else if (rx_cb.out_valid !== 1'b1) begin
          if (rx_cb.out_valid !== 1'b0)
            fail("out_valid is unknown");
          if (rx_cb.out_data !== 16'h0000)
            fail($sformatf("out_data is %04h while out_valid is low", rx_cb.out_data));
          if (rx_active)
            receive_cut();
          rx_active = 1'b0;
          rx_idle++;
        end else begin
          if ($realtime > quiet_from)
            fail("out_valid is high while the datapath is in reset");
          if (!rx_active) begin
            if (rx_idle == 0)
              fail("out_valid stays high from one packet into the next");
            if (rx_idle < shortest_gap)
              shortest_gap = rx_idle;
            rx_active = 1'b1;
            rx_words = {};
            rx_halves = 0;
            rx_length = 0;
          end
          rx_idle = 0;
          if (rx_halves % 2 == 0)
            rx_high = rx_cb.out_data;
          else
            rx_words.push_back({rx_high, rx_cb.out_data});
          rx_halves++;
          if (rx_halves == 2) begin
            rx_length = rx_words[0][8:0];
            if (rx_words[0][31:24] != SYNC || rx_length < MIN_PAYLOAD || rx_length > MAX_PAYLOAD) begin
              fail($sformatf("packet header %08h has no sync pattern or a bad length", rx_words[0]));
              rx_length = MAX_PAYLOAD;
            end
          end
          if (rx_halves >= 2 && rx_words.size() == rx_length + 1) begin
            check_packet(rx_words, 1'b0);
            rx_active = 1'b0;
          end
        end
      end
    endtask

    function automatic void receive_cut();
      if ($realtime >= cut_from && $realtime <= cut_until) begin
        if (rx_words.size() > 0)
          check_packet(rx_words, 1'b1);
        packets_cut++;
        if (verbose)
          $display("%0.1f ns: packet cut after %0d words", $realtime, rx_words.size());
      end else
        fail($sformatf("out_valid fell after %0d half-words of a packet", rx_halves));
    endfunction

    // bus window at the pins

    // The host samples at the rising out_clk edge and needs the bus stable from 4.0 ns before that edge until
    // 1.0 ns after it. The bus changes here at the rising clk edge and clk is 50% high, so the window holds only
    // while out_clk is clk inverted. A change in the same time step as the edge counts as after it.
    real bus_edge_time = -1.0e9;
    real bus_change_time = -1.0e9;
    real data_change_time = -1.0e9;
    real valid_change_time = -1.0e9;
    string bus_change_name = "";
    int bus_edges_checked = 0;
    int bus_changes_checked = 0;

    function automatic bit bus_window_armed();
      return rst_n === 1'b1 && test_mode === 1'b0;
    endfunction

    function automatic void bus_change(string name, ref real last_time);
      if (!bus_window_armed() || $realtime == last_time)
        return;
      last_time = $realtime;
      bus_changes_checked++;
      if ($realtime - bus_edge_time < BUS_HOLD_NS)
        fail($sformatf("%s changed %0.3f ns after a rising out_clk edge (edge at %0.3f ns, hold %0.1f ns)",
                       name, $realtime - bus_edge_time, bus_edge_time, BUS_HOLD_NS));
      bus_change_time = $realtime;
      bus_change_name = name;
    endfunction

    task automatic bus_data_monitor();
      forever begin
        @(out_data);
        bus_change("out_data", data_change_time);
      end
    endtask

    task automatic bus_valid_monitor();
      forever begin
        @(out_valid);
        bus_change("out_valid", valid_change_time);
      end
    endtask

    task automatic bus_edge_monitor();
      forever begin
        @(posedge out_clk);
        if (bus_window_armed()) begin
          bus_edges_checked++;
          if ($realtime == bus_change_time)
            fail($sformatf("%s changed 0.000 ns after a rising out_clk edge (edge at %0.3f ns, hold %0.1f ns)",
                           bus_change_name, $realtime, BUS_HOLD_NS));
          else if ($realtime - bus_change_time < BUS_SETUP_NS)
            fail($sformatf("%s changed %0.3f ns before a rising out_clk edge (edge at %0.3f ns, setup %0.1f ns)",
                           bus_change_name, $realtime - bus_change_time, $realtime, BUS_SETUP_NS));
          bus_edge_time = $realtime;
        end
      end
    endtask

    // packet checks

    function automatic int filter_at(int number, bit has_events);
      real close_min, close_max;
      int value = 1;
      if (number >= boundary_min.size())
        return filter_shadow;
      close_min = boundary_min[number];
      close_max = boundary_max[number];
      // the value is taken 5 cycles after the swap, so a write until then may still apply to the closing window
      foreach (filter_change_time[i]) begin
        if (filter_change_window[i] >= 0) begin
          if (global_id(number) >= filter_change_window[i])
            value = filter_change_value[i];
        end else if (filter_change_time[i] + cycles(WRITE_CYCLES + 1) <= close_min)
          value = filter_change_value[i];
        else if (filter_change_time[i] <= close_max + cycles(TAKE_CYCLES) && has_events)
          fail($sformatf("bench: FILTER_MIN was written at the close of window %0d", number));
      end
      return value;
    endfunction

    // tables allowed for a window: 1 old, 2 new, 3 either
    function automatic int tables_allowed(int number);
      real begin_min, begin_max;
      if (!table_pending)
        return 1;
      if (number >= boundary_min.size())
        return 3;
      begin_min = boundary_min[number];
      begin_max = boundary_max[number] + cycles(60);
      if (table_commit_time > begin_max)
        return 1;
      if (table_commit_time + cycles(BUILD_CYCLES) < begin_min)
        return 2;
      return 3;
    endfunction

    function automatic void check_packet(const ref words_t words, input bit partial);
      int id = rx_next;
      int number = id % EPOCH_SPAN;
      int slot;
      bit [31:0] header = words[0];
      bit table_id = header[11];
      int allowed, filter_min, population;
      bit [MAX_PROBES-1:0] accepted, free;
      lengths_t lengths;
      words_t payload, expected;
      symbols_t received, model, base;
      bitmap_t map;
      string fault;

      if (!rx_open) begin
        fail($sformatf("packet %08h arrived while no window could have closed", header));
        return;
      end
      if (header[23:12] != 12'(number)) begin
        fail($sformatf("packet header %08h carries window %0d, expected window %0d", header, header[23:12], number));
        rx_open = 1'b0;
        return;
      end
      if (header[10] || header[9])
        fail($sformatf("packet header %08h of window %0d has bit 10 or 9 set", header, number));
      if (number < boundary_min.size() && $realtime < boundary_max[number] + guard_time())
        fail($sformatf("packet of window %0d arrived before the window could have closed", number));

      allowed = tables_allowed(number);
      if (table_pending && table_id != table_current) begin
        if (allowed == 1)
          fail($sformatf("window %0d was coded with the new table before it could be taken", number));
        lengths = table_pending_lengths;
      end else begin
        if (table_id != table_current)
          fail($sformatf("window %0d names table %0d, the table in use is %0d", number, table_id, table_current));
        if (allowed == 2)
          fail($sformatf("window %0d was coded with the old table after the commit", number));
        lengths = table_lengths[table_current];
      end

      slot = touch_window(id);
      population = map_population(certain_map[slot]);
      filter_min = filter_at(number, population + probe_count[slot] > 0);
      payload = words;
      void'(payload.pop_front());

      if (partial) begin
        window_packet(certain_map[slot], filter_min, lengths, number, table_id, 1'b0, expected);
        if (probe_count[slot] == 0)
          foreach (words[i])
            if (i < expected.size() && words[i] != expected[i])
              fail($sformatf("cut packet of window %0d: word %0d is %08h, expected %08h", number, i, words[i], expected[i]));
        slot_cut[slot] = 1'b1;
        return;
      end

      fault = decode(payload, lengths, received);
      if (fault != "")
        fail($sformatf("packet of window %0d does not decode: %s", number, fault));

      // each probe either reached the bitmap or was counted as dropped, one probe at a time since they lie apart
      map = certain_map[slot];
      accepted = '0;
      free = '0;
      for (int p = 0; p < probe_count[slot]; p++) begin
        int link = probe_link[slot][p];
        if (link >= 0 && probe_second[slot][p] && link_state[link] != 0) begin
          if (link_state[link] == 2) begin
            map_set(map, probe_x[slot][p], probe_y[slot][p], probe_pol[slot][p]);
            accepted[p] = 1'b1;
          end
        end else
          free[p] = 1'b1;
      end
      window_symbols(map, filter_min, base);
      for (int p = 0; p < probe_count[slot]; p++)
        if (free[p]) begin
          bit differs = 1'b0;
          bit agrees = 1'b1;
          bitmap_t trial = map;
          map_set(trial, probe_x[slot][p], probe_y[slot][p], probe_pol[slot][p]);
          window_symbols(trial, filter_min, model);
          foreach (model[i])
            if (model[i] != base[i]) begin
              differs = 1'b1;
              if (received[i] != model[i])
                agrees = 1'b0;
            end
          if (!differs)
            fail("bench: a probe event has no effect on its packet");
          accepted[p] = agrees;
        end
      for (int p = 0; p < probe_count[slot]; p++)
        if (free[p] && accepted[p])
          map_set(map, probe_x[slot][p], probe_y[slot][p], probe_pol[slot][p]);

      window_packet(map, filter_min, lengths, number, table_id, 1'b0, expected);
      window_symbols(map, filter_min, model);
      foreach (model[i])
        if (model[i] != received[i]) begin
          fail($sformatf("window %0d symbol %0d (x %0d, y %0d) is %0d, expected %0d (filter %0d, %0d pixels set)", number, i,
                         i % SYMBOL_COLUMNS, i / SYMBOL_COLUMNS, received[i], model[i], filter_min, map_population(map)));
          break;
        end
      if (expected.size() != words.size())
        fail($sformatf("packet of window %0d has %0d words, expected %0d", number, words.size(), expected.size()));
      else
        foreach (words[i])
          if (words[i] != expected[i]) begin
            fail($sformatf("packet of window %0d word %0d is %08h, expected %08h", number, i, words[i], expected[i]));
            break;
          end

      for (int p = 0; p < probe_count[slot]; p++) begin
        int link = probe_link[slot][p];
        if (link < 0) begin
          probe_unresolved--;
          if (!accepted[p])
            probe_counted++;
        end else if (free[p] && !probe_second[slot][p])
          link_state[link] = accepted[p] ? 1 : 2;
      end

      if (table_pending && table_id != table_current) begin
        table_current = table_id;
        table_lengths[table_id] = table_pending_lengths;
        table_pending = 1'b0;
        tables_taken++;
        irq_expect |= IRQ_TABLE_TAKEN;
        irq_maybe &= ~IRQ_TABLE_TAKEN;
      end

      slot_waiting[slot] = 1'b0;
      packets_checked++;
      if (words.size() > longest_packet)
        longest_packet = words.size();
      rx_next++;
      if (verbose)
        $display("%0.1f ns: window %0d of epoch %0d matched, %0d words, table %0d, filter %0d, %0d pixels, %s %0d, %0d %s",
                 $realtime, number, epoch_index, words.size(), table_id, filter_min, population, "largest symbol",
                 received.max()[0], $countones(accepted), "probes accepted");
    endfunction

    // windows ended by a reset
    function automatic void end_epoch(real moment);
      if (!epoch_active)
        return;
      extend_schedule(moment);
      for (int number = rx_next % EPOCH_SPAN; number < boundary_min.size(); number++) begin
        int slot = (epoch_index * EPOCH_SPAN + number) % SLOTS;
        bit cut = slot_id[slot] == epoch_index * EPOCH_SPAN + number && slot_cut[slot];
        if (boundary_max[number] + cycles(REQUIRED_LATENCY) < moment && !cut)
          fail($sformatf("the packet of window %0d was never sent", number));
      end
      for (int slot = 0; slot < SLOTS; slot++)
        slot_waiting[slot] = 1'b0;
      epoch_active = 1'b0;
      rx_open = 1'b0;
      schedule_periodic = 1'b0;
      datapath_state = DP_OFF;
    endfunction

    // unknown_close_ns stands in for a close that the schedule does not know
    task automatic wait_packet(int number, real unknown_close_ns = 0.0);
      int id = global_id(number);
      real close = window_close(number);
      real deadline = (close > 1.0e11 ? $realtime + unknown_close_ns : close) + cycles(REQUIRED_LATENCY);
      while (rx_next <= id && $realtime < deadline && rx_open)
        @(posedge clk);
      if (rx_next <= id)
        fail($sformatf("no packet of window %0d by %0.0f ns", number, deadline));
    endtask

    // packets of every window with events
    task automatic drain(int extra = 0);
      int last;
      sensor_mode = MODE_QUIET;
      wait_script_empty();
      last = window_at(last_certain_take) + extra;
      wait_packet(last);
    endtask

    // continuous pin checks

    bit pins_armed = 1'b0;

    task automatic pin_checks();
      forever begin
        @(posedge clk);
        if (pins_armed && rst_n && !test_mode) begin
          if (scan_out !== 1'b0)
            fail("scan_out is not low in func mode");
          if (bist_pass !== bist_pass_expect && !bist_running)
            fail($sformatf("bist_pass is %b, expected %b", bist_pass, bist_pass_expect));
          drive_scan_in = random_word() % 2;
          drive();
        end
      end
    endtask

    bit bist_running = 1'b0;

    int irq_rises = 0;
    real irq_rise_time = 0.0;

    task automatic irq_monitor();
      forever begin
        @(posedge irq);
        irq_rises++;
        irq_rise_time = $realtime;
      end
    endtask

    task automatic wait_irq(real timeout_ns, string what, output real moment);
      int rises_before = irq_rises;
      real deadline = $realtime + timeout_ns;
      while (irq_rises == rises_before && irq !== 1'b1 && $realtime < deadline)
        @(posedge clk);
      moment = irq_rises == rises_before ? $realtime : irq_rise_time;
      if (irq !== 1'b1)
        fail($sformatf("irq did not rise for %s within %0.0f ns", what, timeout_ns));
    endtask

    // chip reset and start

    real release_time = 0.0;

    function automatic void forget_chip();
      end_epoch(-1.0);
      epoch_active = 1'b0;
      rx_open = 1'b0;
      ctrl_shadow = '0;
      window_cycles_shadow = 16'd1000;
      filter_shadow = 1;
      irq_enable_shadow = '0;
      default_lengths(length_registers);
      default_lengths(table_lengths[0]);
      default_lengths(table_lengths[1]);
      table_current = 1'b0;
      table_pending = 1'b0;
      filter_change_time = {};
      filter_change_value = {};
      filter_change_window = {};
      irq_expect = '0;
      irq_maybe = '0;
      drop_certain = 0;
      drop_uncertain = 0;
      probe_counted = 0;
      probe_unresolved = 0;
      datapath_state = DP_OFF;
      bist_status = '0;
      bist_pass_expect = 1'b0;
      quiet_from = 1.0e12;
    endfunction

    logic test_mode_next = 1'b0;

    // rst_n at its minimum length, 20 rising edges of each clock, released clear of both clocks' edges
    task automatic chip_reset();
      drive_rst_n = 1'b0;
      drive();
      #1.0;
      drive_test_mode = test_mode_next;
      drive();
      forget_chip();
      reset_clk_edges = 0;
      reset_sen_edges = 0;
      while (reset_clk_edges < 20 || reset_sen_edges < 20)
        @(posedge sen_clk);
      release_time = safe_moment($realtime + 1.0);
      filter_change_time.push_back(release_time);
      filter_change_value.push_back(1);
      filter_change_window.push_back(-1);
    endtask

    task automatic chip_release();
      wait_until(release_time);
      drive_rst_n = 1'b1;
      drive();
      rx_armed = 1'b1;
      pins_armed = 1'b1;
    endtask

    // events taken at the first four sen_clk edges are ignored, from the sixth on dropped and counted
    function automatic void push_reset_probes(int counted);
      push_event(KIND_IGNORE, random_range(1, 238), random_range(1, 178), 1'b1, 0, release_time);
      for (int k = 1; k < 4; k++)
        push_event(KIND_IGNORE, random_range(1, 238), random_range(1, 178), random_word() % 2);
      for (int k = 0; k < counted; k++)
        push_event(KIND_DROP, random_range(0, 239), random_range(0, 179), random_word() % 2, k == 0 ? 1 : 0);
    endfunction

    // start of window 0, seen through the READY interrupt
    task automatic await_ready();
      real ready;
      wait_irq(cycles(4 * CLEAR_CYCLES), "READY", ready);
      irq_expect |= IRQ_READY;
      if (ready - release_time < cycles(CLEAR_CYCLES))
        fail($sformatf("READY came %0.0f ns after rst_n, before the 720-cycle clear pass", ready - release_time));
      begin_epoch(ready - cycles(4), ready + cycles(2));
      schedule_timer(0, start_min + cycles(window_cycles_shadow), start_max + cycles(window_cycles_shadow + SERVE_CYCLES),
                     window_cycles_shadow, SERVE_CYCLES);
    endtask

    // power-up sequence
    task automatic power_up(int counted = 8, bit [6:0] first_address = REG_STATUS, bit [15:0] first_value = 16'h0000);
      sensor_mode = MODE_QUIET;
      chip_reset();
      script = {};
      push_reset_probes(counted);
      chip_release();

      wait_until(release_time + 100.0);
      reg_expect(first_address, first_value, 16'hFFFF, "just after rst_n");
      reg_write(REG_IRQ_ENABLE, 16'(IRQ_READY));
      wait_script_empty();
      check_dropped_events("after rst_n");
      check_irq_status("before ready");
      await_ready();
    endtask

    // window length change
    task automatic set_window_cycles(int value);
      int number = window_at($realtime) + 1;
      wait_planned(window_start(number) + cycles(20), "a window length change");
      reg_write(REG_WINDOW_CYCLES, 16'(value));
      schedule_timer(number, boundary_min[number - 1] + cycles(window_cycles_shadow),
                     boundary_max[number - 1] + cycles(window_cycles_shadow + SERVE_CYCLES), window_cycles_shadow,
                     SERVE_CYCLES);
    endtask

    task automatic check_window_number();
      avoid_closes(cycles(80));
      reg_expect(REG_WINDOW_NUMBER, 16'(window_at($realtime)), 16'hFFFF, "(WINDOW_NUMBER)");
    endtask

    task automatic sync_pulse(real moment, int high_cycles = 3);
      wait_until(moment);
      drive_win_sync = 1'b1;
      drive();
      #(cycles(high_cycles) + 0.5);
      drive_win_sync = 1'b0;
      drive();
    endtask

    task automatic start_traffic();
      wait_until(start_max + guard_time());
      sensor_mode = MODE_TRAFFIC;
    endtask

    function automatic real edge24_after(real frame_start);
      return frame_start + SPI_HALF + 23.0 * 2.0 * SPI_HALF;
    endfunction

    // datapath reset by register
    task automatic datapath_reset_set(bit [15:0] extra = 16'h0000);
      real edge24 = edge24_after(spi_start($realtime));
      cut_from = edge24;
      cut_until = edge24 + cycles(DP_STOP_CYCLES);
      quiet_from = cut_until;
      reg_write(REG_CTRL, ctrl_shadow | CTRL_DP_RST | extra);
      wait_until(cut_until + 1.0);
      end_epoch(cut_until);
      irq_maybe |= IRQ_READY;
    endtask

    // datapath start
    function automatic void datapath_restart(real earliest, real latest);
      begin_epoch(earliest, latest);
      schedule_timer(0, start_min + cycles(window_cycles_shadow), start_max + cycles(window_cycles_shadow + SERVE_CYCLES),
                     window_cycles_shadow, SERVE_CYCLES);
      irq_maybe |= IRQ_READY;
    endfunction

    // datapath start after the clear pass has surely ended: it starts when the write takes effect
    task automatic datapath_release_after_clear(bit probe, int probe_x0 = 100, int probe_y0 = 100);
      real frame_start, edge24;
      sensor_mode = MODE_QUIET;
      spi_align(1.3);
      frame_start = $realtime;
      edge24 = edge24_after(frame_start);
      datapath_restart(edge24, edge24 + cycles(WRITE_CYCLES + 2));
      if (probe) begin
        push_event(KIND_PROBE, probe_x0, probe_y0, 1'b1, 0, edge24 + cycles(WRITE_CYCLES) + 0.5);
        push_event(KIND_CERTAIN, probe_x0, probe_y0 + 1, 1'b1, 0, start_max + guard_time() + 2.0);
      end
      reg_write(REG_CTRL, ctrl_shadow & ~CTRL_DP_RST);
    endtask

    // final register checks
    task automatic final_checks();
      drain();
      check_dropped_events("at the end");
      check_irq_status("at the end");
      check_status("at the end");
      reg_expect(REG_DROPPED_PACKETS, 16'h0000);
      reg_expect(REG_CTRL, ctrl_shadow);
    endtask

    // workload

    task automatic test_workload();
      bit [15:0] scan, lost;
      watchdog_ns = 200000.0;
      scene_clear();
      noise_percent = 15;
      scene_random(5, 3.0, 9.0);
      scene_blob(60.0, 45.0, 10.0, 6.0, 1.5);
      scene_blob(180.0, 130.0, -8.0, 5.0, 2.0);
      power_up(0);
      start_traffic();

      // seven windows at one event per sen_clk cycle
      wait_until(window_close(6));
      final_checks();
      reg_read(REG_MAX_SCAN_CYCLES, scan);
      reg_read(REG_DROPPED_EVENTS, lost);
      $display("FIGURE scan_cycles %0d", scan);
      $display("FIGURE lost_events %0d", lost);
      if (lost != 0)
        fail($sformatf("%0d events were dropped at one event per sen_clk cycle", lost));
      if (scan < 675 || scan > SCAN_LIMIT)
        fail($sformatf("MAX_SCAN_CYCLES is %0d, outside 675 to %0d", scan, SCAN_LIMIT));
      reg_expect(REG_DEFERRED_CLOSES, 16'h0000);
      check_window_number();
      $display("%0d events sent, %0d packets checked", events_sent, packets_checked);
      finish_test();
    endtask

    // read-modify-write hazards

    int pool_band = 0;
    int pool_column = 0;

    // pools below y = 72, two pool rows a band
    function automatic void pool_take(int span, output int x, output int y);
      if (pool_column + span > SYMBOL_COLUMNS) begin
        pool_band++;
        pool_column = 0;
      end
      x = 8 * pool_column;
      y = 72 + 16 * pool_band;
      pool_column += span;
      if (y > 152)
        fail("bench: hazard pools used up");
    endfunction

    // event pairs at short distances
    task automatic hazard_pairs();
      scripted_t partners [$];
      scripted_t pairs [$];
      scripted_t entry;
      int x, y, dx, dy;
      bit pol;

      pool_band = 0;
      pool_column = 0;
      for (int distance = 1; distance <= 5; distance++)
        for (int kind = 0; kind < 10; kind++) begin
          pol = random_word() % 2;
          dx = 0;
          dy = 0;
          case (kind)
            0, 1, 8: pool_take(1, x, y);
            2, 3: pool_take(1, x, y);
            4: begin pool_take(2, x, y); dx = 8; end
            5: begin pool_take(3, x, y); dx = 16; end
            6: begin pool_take(4, x, y); dx = 24; end
            7: begin pool_take(5, x, y); dx = 32; end
            default: begin pool_take(1, x, y); dy = 8; end
          endcase
          entry.kind = KIND_CERTAIN;
          entry.not_before = 0.0;
          entry.gap = 0;
          entry.pol = pol;
          case (kind)
            0: begin
              entry.x = x + 1; entry.y = y + 2; partners.push_back(entry);
              entry.y = y + 1; entry.gap = 6; pairs.push_back(entry);
              entry.gap = distance - 1; pairs.push_back(entry);
            end
            1: begin
              entry.x = x + 1; entry.y = y + 2; partners.push_back(entry);
              entry.pol = !pol; partners.push_back(entry);
              entry.pol = pol; entry.y = y + 1; entry.gap = 6; pairs.push_back(entry);
              entry.pol = !pol; entry.gap = distance - 1; pairs.push_back(entry);
            end
            2: begin
              entry.x = x + 2; entry.y = y + 2; partners.push_back(entry);
              entry.x = x + 1; entry.y = y + 1; entry.gap = 6; pairs.push_back(entry);
              entry.x = x + 2; entry.gap = distance - 1; pairs.push_back(entry);
            end
            3: begin
              entry.x = x + 1; entry.y = y + 2; partners.push_back(entry);
              entry.x = x + 2; entry.pol = !pol; partners.push_back(entry);
              entry.x = x + 1; entry.y = y + 1; entry.pol = pol; entry.gap = 6; pairs.push_back(entry);
              entry.x = x + 2; entry.pol = !pol; entry.gap = distance - 1; pairs.push_back(entry);
            end
            8: begin
              entry.x = x + 2; entry.y = y + 3; partners.push_back(entry);
              entry.x = x + 1; entry.y = y + 1; entry.gap = 6; pairs.push_back(entry);
              entry.y = y + 2; entry.gap = distance - 1; pairs.push_back(entry);
            end
            default: begin
              entry.x = x + 1; entry.y = y + 2; partners.push_back(entry);
              entry.x = x + 1 + dx; entry.y = y + 2 + dy; partners.push_back(entry);
              entry.x = x + 1; entry.y = y + 1; entry.gap = 6; pairs.push_back(entry);
              entry.x = x + 1 + dx; entry.y = y + 1 + dy; entry.gap = distance - 1; pairs.push_back(entry);
            end
          endcase
        end

      pairs[0].gap = 24;
      foreach (partners[i])
        script.push_back(partners[i]);
      foreach (pairs[i])
        script.push_back(pairs[i]);
      wait_script_empty();
    endtask

    // long runs
    task automatic hazard_runs();
      int x, y;
      bit pol = random_word() % 2;

      pool_band = 0;
      pool_column = 0;
      pool_take(1, x, y);
      push_event(KIND_CERTAIN, x + 1, y + 2, pol);
      for (int k = 0; k < 64; k++)
        push_event(KIND_CERTAIN, x + 1, y + 1, pol, k == 0 ? 20 : 0);

      pool_take(1, x, y);
      push_event(KIND_CERTAIN, x + 1, y + 2, pol, 4);
      for (int k = 0; k < 64; k++)
        push_event(KIND_CERTAIN, x + 2 * (k % 2), y + 1, pol, k == 0 ? 20 : 0);

      pool_take(8, x, y);
      for (int k = 0; k < 8; k++)
        for (int j = 0; j < 4; j++)
          push_event(KIND_CERTAIN, x + 8 * k + j, y + 1, !pol, k == 0 && j == 0 ? 4 : 0);

      pool_take(8, x, y);
      for (int row = 0; row < 4; row++)
        for (int k = 0; k < 8; k++)
          push_event(KIND_CERTAIN, x + 8 * k + 1, y + row, pol, row == 0 && k == 0 ? 4 : 0);
      for (int k = 0; k < 8; k++)
        for (int row = 0; row < 4; row++)
          push_event(KIND_CERTAIN, x + 8 * k + 2, y + row, !pol);

      pool_take(1, x, y);
      push_event(KIND_CERTAIN, x + 1, y + 2, 1'b0, 4);
      push_event(KIND_CERTAIN, x + 1, y + 2, 1'b1);
      for (int k = 0; k < 32; k++)
        push_event(KIND_CERTAIN, x + 1, y + 1, k % 2, k == 0 ? 20 : 0);

      pool_take(1, x, y);
      for (int k = 0; k < 32; k++)
        push_event(KIND_CERTAIN, x + k % 4, y + (k / 4) % 4, k / 16, k == 0 ? 4 : 0);
      for (int k = 0; k < 32; k++)
        push_event(KIND_CERTAIN, x + random_range(0, 3), y + random_range(0, 3), random_word() % 2);
      wait_script_empty();
    endtask

    // events around a swap, each beside a partner that both windows hold
    task automatic swap_probes(int number);
      int offsets [9] = '{-14, -10, -7, -4, -1, 2, 5, 9, 13};
      real close = (boundary_min[number] + boundary_max[number]) / 2.0;
      int x [9];
      bit pol [9];
      for (int j = 0; j < 9; j++) begin
        x[j] = 8 * (2 * j + number % 2) + random_range(0, 3);
        pol[j] = random_word() % 2;
        push_event(KIND_CERTAIN, x[j], 170, pol[j], 0, boundary_min[number] - guard_time() - cycles(40));
      end
      for (int j = 0; j < 9; j++)
        push_event(KIND_SWAP_PROBE, x[j], 169, pol[j], 0, close + cycles(offsets[j]));
      for (int j = 0; j < 9; j++)
        push_event(KIND_CERTAIN, x[j], 170, pol[j], 0, boundary_max[number] + guard_time() + cycles(2));
    endtask

    task automatic test_hazards();
      watchdog_ns = 200000.0;
      scene_clear();
      noise_percent = 30;
      region_y1 = 63;
      visible_only = 1'b1;
      phantom_near = 1'b1;
      scene_random(4, 2.0, 5.0);
      keep_out(0, 168, 151, 171);
      power_up(4);
      start_traffic();

      for (int number = 1; number <= 4; number++) begin
        wait_planned(window_start(number) + guard_time() + cycles(30), "a hazard batch");
        if (number % 2 == 1)
          hazard_pairs();
        else
          hazard_runs();
        swap_probes(number);
      end
      final_checks();
      finish_test();
    endtask

    // sensor interface reset

    task automatic test_sensor_reset();
      real base, edge24;
      int probe_x0;
      watchdog_ns = 250000.0;
      scene_clear();
      scene_random(6, 3.0, 8.0);
      keep_out(96, 160, 119, 175);
      power_up(12);
      start_traffic();

      for (int step = 0; step < 12; step++) begin
        base = window_start(step + 1);
        wait_until(base + guard_time() + cycles(20));
        check_dropped_events($sformatf("before sensor reset %0d", step));

        // events still in flight at the reset may be lost, so only don't-care pixels go in
        wait_until(base + cycles(190) + step * 11.9);
        spi_align(0.6 + ((step * 17) % 38) / 10.0);
        sensor_mode = MODE_PHANTOM;
        reg_write(REG_CTRL, ctrl_shadow | CTRL_SEN_RST);

        // odd steps hold the bit with events that must be ignored, even steps clear it in the next frame
        if (step % 2 == 1) begin
          wait_until(spi_edge24 + cycles(WRITE_CYCLES + 2) + 4.0 * sen_period);
          sensor_mode = MODE_IGNORE;
          if (step == 1)
            reg_expect(REG_CTRL, CTRL_SEN_RST);
          else
            wait_cycles(150);
        end

        // the clear reaches the sensor interface as late as the set did, and the first event after that is
        // either counted or accepted
        edge24 = edge24_after(spi_start($realtime));
        probe_x0 = 100 + 2 * (step % 8);
        push_event(KIND_PROBE, probe_x0, 166, 1'b1, 0, edge24 + cycles(WRITE_CYCLES) + 4.0 * sen_period + 0.5);
        switch_mode_at(edge24 - cycles(2), MODE_QUIET);
        reg_write(REG_CTRL, ctrl_shadow & ~CTRL_SEN_RST);
        wait_until(edge24 + cycles(WRITE_CYCLES + 2) + 16.0 * sen_period);
        push_event(KIND_CERTAIN, probe_x0, 167, 1'b1);
        sensor_mode = MODE_TRAFFIC;
      end
      final_checks();
      finish_test();
    endtask

    // datapath reset

    task automatic test_datapath_reset();
      real target, first_edge24;
      int cuts;
      watchdog_ns = 450000.0;
      scene_clear();
      noise_percent = 10;
      scene_random(8, 4.0, 10.0);
      keep_out(96, 96, 111, 111);
      power_up(5);
      start_traffic();

      // reset at scan address 300 and held past the clear pass
      target = (boundary_min[1] + boundary_max[1]) / 2.0 + cycles(304);
      wait_until(target - edge24_after(0.0) - 3.0);
      switch_mode_at(target - cycles(4), MODE_QUIET);
      spi_align(1.3);
      datapath_reset_set();
      switch_mode_at(spi_edge24 + cycles(DP_STOP_CYCLES + 8), MODE_DROP);
      check_status("while DP_RST is held");
      reg_expect(REG_CTRL, CTRL_DP_RST);
      wait_until(spi_edge24 + cycles(CLEAR_CYCLES + 100));
      datapath_state = DP_HELD;
      check_status("with DP_RST held after the clear pass");

      // sparse traffic afterwards, so rows left over from before would show
      scene_clear();
      region_y1 = 59;
      scene_random(3, 2.0, 5.0);
      keep_out(96, 96, 111, 111);
      datapath_release_after_clear(1'b1);
      check_window_number();
      start_traffic();
      wait_packet(2);

      // a packet cut off while it is being sent, and a minimum-length reset
      scene_clear();
      scene_random(6, 3.0, 8.0);
      keep_out(96, 96, 111, 111);
      while (!rx_active)
        @(posedge clk);
      sensor_mode = MODE_QUIET;
      cuts = packets_cut;
      spi_align(2.1);
      datapath_reset_set();
      first_edge24 = spi_edge24;
      switch_mode_at(first_edge24 + cycles(DP_STOP_CYCLES + 8), MODE_DROP);
      reg_write(REG_CTRL, ctrl_shadow & ~CTRL_DP_RST);
      if (packets_cut != cuts + 1)
        fail("DP_RST did not cut off the packet being sent");
      wait_until(first_edge24 + cycles(CLEAR_CYCLES - 30));
      sensor_mode = MODE_QUIET;
      datapath_restart(first_edge24 + cycles(CLEAR_CYCLES - 10), first_edge24 + cycles(DP_STOP_CYCLES + CLEAR_CYCLES + 30));
      start_traffic();
      wait_packet(1);

      // setting the bit again during the clear pass starts the pass again
      avoid_closes(cycles(300));
      sensor_mode = MODE_QUIET;
      datapath_reset_set();
      switch_mode_at(spi_edge24 + cycles(DP_STOP_CYCLES + 8), MODE_DROP);
      reg_write(REG_CTRL, ctrl_shadow & ~CTRL_DP_RST);
      wait_cycles(400);
      reg_write(REG_CTRL, ctrl_shadow | CTRL_DP_RST);
      first_edge24 = spi_edge24;
      reg_write(REG_CTRL, ctrl_shadow & ~CTRL_DP_RST);
      wait_until(first_edge24 + cycles(CLEAR_CYCLES - 30));
      sensor_mode = MODE_QUIET;
      datapath_restart(first_edge24 + cycles(CLEAR_CYCLES - 10), first_edge24 + cycles(DP_STOP_CYCLES + CLEAR_CYCLES + 30));
      start_traffic();
      wait_packet(0);

      // the reset swept over the phases of the event traffic
      for (int step = 0; step < 6; step++) begin
        wait_until(window_start(0) + cycles(300) + step * 13.3);
        sensor_mode = MODE_MAYBE;
        spi_align(0.6 + ((step * 17) % 38) / 10.0);
        datapath_reset_set();
        switch_mode_at(spi_edge24 + cycles(DP_STOP_CYCLES + 8), MODE_DROP);
        wait_until(spi_edge24 + cycles(CLEAR_CYCLES + 60));
        datapath_release_after_clear(1'b1);
        start_traffic();
        wait_packet(0);
      end
      final_checks();
      finish_test();
    endtask

    // chip reset

    task automatic test_chip_reset();
      bit [6:0] first_address [8] = '{REG_FILTER_MIN, REG_CTRL, REG_CTRL, REG_CTRL, REG_IRQ_ENABLE, REG_ID,
                                      REG_WINDOW_CYCLES, REG_HUF_LEN + 7};
      bit [15:0] first_value [8] = '{16'd1, 16'd0, 16'd0, 16'd0, 16'd0, 16'hEFC1, 16'd1000, 16'd6};
      watchdog_ns = 400000.0;
      scene_clear();
      scene_random(6, 3.0, 8.0);
      power_up(20);
      start_traffic();
      wait_packet(0);

      for (int step = 0; step < 8; step++) begin
        wait_until($realtime + cycles(random_range(50, 400)));
        case (step)
          0: begin
            // rst_n in the middle of a write frame, which is then left unfinished
            spi_align(1.3);
            fork
              spi_write_raw(REG_FILTER_MIN, 16'd5, 12);
              begin
                #(SPI_HALF + 9.0 * 2.0 * SPI_HALF + 7.0);
                power_up(random_range(2, 9), first_address[step], first_value[step]);
              end
            join
          end
          1, 2, 3: begin
            // rst_n over the register resets, which it clears
            avoid_closes(cycles(300));
            if (step == 3)
              reg_write(REG_CTRL, CTRL_SEN_RST);
            else
              datapath_reset_set(step == 1 ? CTRL_SEN_RST : 16'h0000);
            wait_cycles(random_range(5, 30));
            power_up(random_range(2, 9), first_address[step], first_value[step]);
          end
          default: begin
            @(posedge sen_clk);
            #(0.4 + (step - 4) * 2.5);
            power_up(random_range(2, 9), first_address[step], first_value[step]);
          end
        endcase
        sensor_mode = MODE_TRAFFIC;
        start_traffic();
        wait_packet(0);
      end
      check_status("after the last reset");
      final_checks();
      finish_test();
    endtask

    // SPI and registers

    task automatic test_spi();
      bit [15:0] value, stored, expected;
      bit [15:0] expected_map [128];
      bit [15:0] care_map [128];
      int scan;
      watchdog_ns = 700000.0;
      scene_clear();
      sensor_mode = MODE_QUIET;
      chip_reset();
      script = {};
      push_reset_probes(0);
      chip_release();

      // reset values, those that change soon first
      wait_until(release_time + 100.0);
      reg_expect(REG_STATUS, 16'h0000, 16'hFFFF, "reset value");
      reg_expect(REG_IRQ_ENABLE, 16'h0000, 16'hFFFF, "reset value");
      reg_write(REG_IRQ_ENABLE, 16'(IRQ_READY));
      reg_expect(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, "reset value");
      reg_expect(REG_MAX_SCAN_CYCLES, 16'h0000, 16'hFFFF, "reset value");
      await_ready();
      reg_expect(REG_ID, 16'hEFC1);
      reg_expect(REG_CTRL, 16'h0000, 16'hFFFF, "reset value");
      reg_expect(REG_WINDOW_CYCLES, 16'd1000, 16'hFFFF, "reset value");
      reg_expect(REG_FILTER_MIN, 16'd1, 16'hFFFF, "reset value");
      reg_expect(REG_HUF_COMMIT, 16'h0000, 16'hFFFF, "reset value");
      reg_expect(REG_DROPPED_EVENTS, 16'h0000, 16'hFFFF, "reset value");
      reg_expect(REG_DEFERRED_CLOSES, 16'h0000, 16'hFFFF, "reset value");
      reg_expect(REG_DROPPED_PACKETS, 16'h0000, 16'hFFFF, "reset value");
      reg_expect(REG_BIST_FAIL, 16'h0000, 16'hFFFF, "reset value");
      check_window_number();
      for (int i = 0; i < ALPHABET; i++)
        reg_expect(REG_HUF_LEN + 7'(i), 16'd6, 16'hFFFF, "reset value");
      check_status("running");
      check_irq_status("running");

      // MAX_SCAN_CYCLES holds after a read and clears on a write
      wait_until(window_start(1) + cycles(SCAN_LIMIT + 20));
      reg_read(REG_MAX_SCAN_CYCLES, value);
      scan = value;
      if (scan < 675 || scan > SCAN_LIMIT)
        fail($sformatf("MAX_SCAN_CYCLES is %0d, outside 675 to %0d", scan, SCAN_LIMIT));
      reg_expect(REG_MAX_SCAN_CYCLES, value, 16'hFFFF, "read twice");
      reg_write(REG_MAX_SCAN_CYCLES, 16'(random_word()));
      reg_expect(REG_MAX_SCAN_CYCLES, 16'h0000, 16'hFFFF, "after a write");

      // no more traffic, so the window length is free to change
      schedule_stop(window_at($realtime) + 1);

      // write, then read in the next frame
      for (int round = 0; round < 6; round++) begin
        value = 16'(random_word());
        value[3:0] = 4'(random_range(1, 8));
        reg_write(REG_FILTER_MIN, value);
        reg_expect(REG_FILTER_MIN, 16'(value[3:0]));
        value = 16'(random_word());
        reg_write(REG_IRQ_ENABLE, value);
        reg_expect(REG_IRQ_ENABLE, value & 16'h00FF);
        value = 16'(random_word());
        reg_write(REG_HUF_LEN + 7'(random_range(0, 32)), value);
        value = 16'(random_word()) & ~(CTRL_SEN_RST | CTRL_DP_RST);
        reg_write(REG_CTRL, value);
        reg_expect(REG_CTRL, value & CTRL_SYNC_EN);
        value = 16'(random_range(16, 65535));
        reg_write(REG_WINDOW_CYCLES, value);
        reg_expect(REG_WINDOW_CYCLES, value);
      end
      for (int i = 0; i < ALPHABET; i++)
        reg_expect(REG_HUF_LEN + 7'(i), 16'(length_registers[i]));
      reg_write(REG_FILTER_MIN, 16'd0);
      reg_expect(REG_FILTER_MIN, 16'd1);
      reg_write(REG_FILTER_MIN, 16'd9);
      reg_expect(REG_FILTER_MIN, 16'd8);
      reg_write(REG_FILTER_MIN, 16'd15);
      reg_expect(REG_FILTER_MIN, 16'd8);
      reg_write(REG_WINDOW_CYCLES, 16'd0);
      reg_expect(REG_WINDOW_CYCLES, 16'd16);
      reg_write(REG_WINDOW_CYCLES, 16'd15);
      reg_expect(REG_WINDOW_CYCLES, 16'd16);
      reg_write(REG_WINDOW_CYCLES, 16'd4660);
      irq_maybe |= IRQ_DEFERRED;
      reg_write(REG_CTRL, CTRL_SEN_RST);
      reg_expect(REG_CTRL, CTRL_SEN_RST);
      reg_write(REG_CTRL, 16'h0000);

      // read-only registers ignore writes
      reg_write(REG_ID, 16'(random_word()));
      reg_expect(REG_ID, 16'hEFC1);
      reg_write(REG_STATUS, 16'hFFFF);
      check_status("after a write to it");
      reg_write(REG_DROPPED_EVENTS, 16'(random_word()));
      reg_expect(REG_DROPPED_EVENTS, 16'h0000);
      reg_write(REG_BIST_FAIL, 16'hFFFF);
      reg_expect(REG_BIST_FAIL, 16'h0000);
      reg_write(REG_DROPPED_PACKETS, 16'(random_word()));
      reg_expect(REG_DROPPED_PACKETS, 16'h0000);
      reg_write(REG_HUF_COMMIT, 16'hFFFE);
      reg_expect(REG_HUF_COMMIT, 16'h0000);
      check_status("after a commit write of 0");

      // frames cut short, and frames with edges to spare
      stored = 16'(filter_shadow);
      spi_write_raw(REG_FILTER_MIN, 16'd7, 23);
      spi_write_raw(REG_FILTER_MIN, 16'd7, 16);
      spi_write_raw(REG_FILTER_MIN, 16'd7, 8);
      spi_write_raw(REG_FILTER_MIN, 16'd7, 1);
      reg_expect(REG_FILTER_MIN, stored, 16'hFFFF, "after cut-short writes");
      spi_read_raw(REG_IRQ_STATUS, value, 12);
      spi_read_raw(REG_ID, value, 20);
      if (value[15:12] != 4'hE)
        fail($sformatf("a 20-edge read of ID gave %h in bits 15:12", value[15:12]));
      spi_read_raw(REG_ID, value, 24);
      if (value[15:8] != 8'hEF)
        fail($sformatf("a 24-edge read of ID gave %02h in bits 15:8", value[15:8]));
      spi_read_raw(REG_ID, value, 40);
      if (value != 16'hEFC1)
        fail($sformatf("a 40-edge read of ID gave %04h", value));
      spi_write_raw(REG_FILTER_MIN, 16'd3, 30);
      apply_write(REG_FILTER_MIN, 16'd3, spi_edge24);
      reg_expect(REG_FILTER_MIN, 16'd3, 16'hFFFF, "after a 30-edge write");

      // the whole address map with every register away from its reset value
      reg_write(REG_CTRL, CTRL_SYNC_EN);
      reg_write(REG_FILTER_MIN, 16'd5);
      reg_write(REG_IRQ_ENABLE, 16'h00A5);
      for (int i = 0; i < ALPHABET; i++)
        reg_write(REG_HUF_LEN + 7'(i), 16'(i % 15 + 1));
      for (int address = 0; address < 128; address++) begin
        expected_map[address] = 16'h0000;
        care_map[address] = 16'hFFFF;
      end
      expected_map[REG_ID] = 16'hEFC1;
      expected_map[REG_CTRL] = CTRL_SYNC_EN;
      expected_map[REG_STATUS] = expected_status(care_map[REG_STATUS]);
      expected_map[REG_WINDOW_CYCLES] = 16'd4660;
      expected_map[REG_FILTER_MIN] = 16'd5;
      expected_map[REG_IRQ_ENABLE] = 16'h00A5;
      expected_map[REG_IRQ_STATUS] = 16'(irq_expect);
      care_map[REG_IRQ_STATUS] = ~16'(irq_maybe);
      care_map[REG_WINDOW_NUMBER] = 16'h0000;
      care_map[REG_DEFERRED_CLOSES] = 16'h0000;
      care_map[REG_MAX_SCAN_CYCLES] = 16'h0000;
      for (int i = 0; i < ALPHABET; i++)
        expected_map[REG_HUF_LEN + i] = 16'(i % 15 + 1);
      for (int address = 0; address < 128; address++)
        reg_expect(7'(address), expected_map[address], care_map[address], "in the address map");

      // interrupt sources and W1C
      reg_write(REG_HUF_COMMIT, 16'h0001);
      check_status("after an invalid commit");
      for (int i = 0; i < ALPHABET; i++)
        reg_write(REG_HUF_LEN + 7'(i), 16'd6);
      reg_write(REG_HUF_COMMIT, 16'h0001);
      check_status("after a valid commit");
      reg_write(REG_HUF_LEN + 7'd3, 16'd5);
      reg_expect(REG_HUF_LEN + 7'd3, 16'd6, 16'hFFFF, "after a refused write");
      reg_write(REG_HUF_COMMIT, 16'h0001);
      check_irq_status("after refused writes");
      wait_packet(window_at($realtime) + 2, cycles(3 * 4660));
      check_status("after the table was taken");
      for (int bit_number = 0; bit_number < 8; bit_number++) begin
        reg_write(REG_IRQ_ENABLE, 16'(1 << bit_number));
        reg_read_check_irq(value);
      end
      reg_write(REG_IRQ_ENABLE, 16'h00FF);
      reg_read_check_irq(value);
      reg_write(REG_IRQ_STATUS, 16'(IRQ_COMMIT_REJECTED));
      check_irq_status("after clearing COMMIT_REJECTED");
      reg_write(REG_IRQ_STATUS, 16'h0000);
      check_irq_status("after writing 0");
      reg_write(REG_IRQ_STATUS, 16'(IRQ_LENGTH_REJECTED | IRQ_TABLE_TAKEN));
      check_irq_status("after clearing two bits");

      // a W1C of EVENT_DROPPED while events are dropped in every cycle leaves it set
      datapath_reset_set();
      switch_mode_at(spi_edge24 + cycles(DP_STOP_CYCLES + 8), MODE_DROP);
      wait_cycles(60);
      reg_write(REG_IRQ_STATUS, 16'(IRQ_EVENT_DROPPED));
      irq_expect |= IRQ_EVENT_DROPPED;
      check_irq_status("after W1C during drops");
      sensor_mode = MODE_QUIET;
      wait_cycles(40);
      reg_write(REG_DROPPED_EVENTS, 16'h0000);
      check_dropped_events("after a write to it");
      reg_write(REG_IRQ_STATUS, 16'(IRQ_EVENT_DROPPED | IRQ_READY));
      irq_maybe &= ~IRQ_READY;
      check_irq_status("after W1C with no drops");
      wait_until(spi_edge24 + cycles(CLEAR_CYCLES + 60));
      reg_write(REG_DEFERRED_CLOSES, 16'h0000);
      reg_write(REG_WINDOW_CYCLES, 16'd200);
      datapath_release_after_clear(1'b0);
      schedule_stop(0);

      // counter clear against increment: DEFERRED_CLOSES with closes waiting in every window
      wait_cycles(3000);
      reg_read(REG_DEFERRED_CLOSES, value);
      if (value < 2 || value > 5)
        fail($sformatf("DEFERRED_CLOSES is %0d after 3000 cycles of 200-cycle windows", value));
      irq_expect |= IRQ_DEFERRED;
      for (int round = 0; round < 4; round++) begin
        wait_cycles(random_range(0, 300));
        reg_write(REG_DEFERRED_CLOSES, 16'(random_word()));
        reg_read(REG_DEFERRED_CLOSES, value);
        if (value > 1)
          fail($sformatf("DEFERRED_CLOSES reads %0d just after a write", value));
      end
      reg_write(REG_WINDOW_CYCLES, 16'd1000);
      wait_cycles(2500);
      reg_write(REG_DEFERRED_CLOSES, 16'h0000);
      reg_expect(REG_DEFERRED_CLOSES, 16'h0000, 16'hFFFF, "with no close waiting");
      reg_write(REG_CTRL, 16'h0000);
      check_dropped_events("at the end");
      check_irq_status("at the end");
      check_status("at the end");
      finish_test();
    endtask

    // Huffman tables

    function automatic void random_table(output lengths_t lengths);
      int unsigned kraft;
      do begin
        kraft = 0;
        for (int s = 0; s < ALPHABET; s++) begin
          lengths[s] = 4'(s < 4 ? random_range(1, 6) : random_range(4, 15));
          kraft += 1 << (MAX_LENGTH - lengths[s]);
        end
      end while (kraft > (1 << MAX_LENGTH));
    endfunction

    task automatic write_table(lengths_t lengths);
      for (int s = 0; s < ALPHABET; s++)
        reg_write(REG_HUF_LEN + 7'(s), 16'(lengths[s]));
    endtask

    task automatic test_tables();
      lengths_t lengths;
      bit [15:0] value;
      int number, scan;
      watchdog_ns = 800000.0;
      scene_clear();
      noise_percent = 30;
      scene_random(4, 2.0, 6.0);
      power_up(3);
      start_traffic();
      wait_packet(1);
      check_status("with the default table");

      // a valid table committed in the middle of a packet
      set_window_cycles(2000);
      random_table(lengths);
      write_table(lengths);
      number = window_at($realtime);
      wait_planned(window_start(number + 1) + cycles(150), "the commit in mid-packet");
      reg_write(REG_HUF_COMMIT, 16'h0001);
      check_status("just after the commit");
      reg_write(REG_HUF_LEN + 7'd5, 16'(lengths[5] == 4'd9 ? 4'd10 : 4'd9));
      reg_expect(REG_HUF_LEN + 7'd5, 16'(lengths[5]), 16'hFFFF, "after a write while pending");
      reg_write(REG_HUF_COMMIT, 16'h0001);
      check_irq_status("while the table is pending");
      check_status("while the table is pending");
      if (window_at($realtime) != number + 1)
        fail("bench: the pending checks ran into the next window");
      wait_packet(number + 1);
      if (tables_taken != 1)
        fail("the committed table was not taken at the next packet");
      check_status("after the table was taken");
      check_irq_status("after the table was taken");
      reg_write(REG_IRQ_STATUS, 16'(IRQ_TABLE_TAKEN | IRQ_COMMIT_REJECTED | IRQ_LENGTH_REJECTED));

      // invalid tables are rejected and the table in use stays
      for (int s = 0; s < ALPHABET; s++)
        lengths[s] = 4'd5;
      write_table(lengths);
      reg_write(REG_HUF_COMMIT, 16'h0001);
      check_irq_status("after a commit of 33 lengths of 5");
      check_status("after an invalid commit");
      reg_write(REG_IRQ_STATUS, 16'(IRQ_COMMIT_REJECTED));
      default_lengths(lengths);
      lengths[7] = 4'd0;
      write_table(lengths);
      reg_write(REG_HUF_COMMIT, 16'h0001);
      check_irq_status("after a commit with a length of 0");
      reg_write(REG_IRQ_STATUS, 16'(IRQ_COMMIT_REJECTED));
      wait_packet(window_at($realtime) + 1);

      // longest packets: symbol 0 coded in 15 bits and a window with no events
      default_lengths(lengths);
      lengths[0] = 4'd15;
      write_table(lengths);
      avoid_closes(cycles(400));
      reg_write(REG_HUF_COMMIT, 16'h0001);
      sensor_mode = MODE_QUIET;
      number = window_at($realtime);
      wait_packet(number + 2);
      if (longest_packet != MAX_PAYLOAD + 1)
        fail($sformatf("the longest packet had %0d words, expected %0d", longest_packet, MAX_PAYLOAD + 1));

      // the longest packets at the shortest windows, where every close waits for the scan
      reg_read(REG_MAX_SCAN_CYCLES, value);
      scan = value;
      number = window_at($realtime) + 1;
      wait_planned(window_start(number) + cycles(20), "the shortest windows");
      reg_write(REG_WINDOW_CYCLES, 16'd16);
      schedule_timer(number, boundary_min[number - 1] + cycles(scan - SCAN_SPREAD), boundary_max[number - 1] + cycles(scan + 4),
                     scan - SCAN_SPREAD, SCAN_SPREAD + 4);
      irq_expect |= IRQ_DEFERRED;
      wait_packet(number);
      shortest_gap = 1 << 30;
      wait_packet(number + 5);
      $display("five packets of %0d words at the shortest windows, at least %0d bus cycles apart", longest_packet,
               shortest_gap);
      number = window_at($realtime) + 1;
      wait_planned(window_start(number) + cycles(20), "the return to 2000-cycle windows");
      reg_write(REG_WINDOW_CYCLES, 16'd2000);
      schedule_timer(number + 1, boundary_min[number] + cycles(window_cycles_shadow),
                     boundary_max[number] + cycles(window_cycles_shadow + SERVE_CYCLES), window_cycles_shadow, SERVE_CYCLES);

      // a datapath reset keeps the table in use and the lengths
      sensor_mode = MODE_TRAFFIC;
      avoid_closes(cycles(300));
      datapath_reset_set();
      wait_until(spi_edge24 + cycles(CLEAR_CYCLES + 60));
      datapath_release_after_clear(1'b0);
      start_traffic();
      wait_packet(0);
      reg_expect(REG_HUF_LEN, 16'd15);

      // a table pending across a datapath reset is taken at the first packet after it
      random_table(lengths);
      write_table(lengths);
      avoid_closes(cycles(400));
      reg_write(REG_HUF_COMMIT, 16'h0001);
      datapath_reset_set();
      check_status("with a table pending over DP_RST");
      wait_until(spi_edge24 + cycles(CLEAR_CYCLES + 60));
      datapath_release_after_clear(1'b0);
      start_traffic();
      wait_packet(0);
      if (tables_taken != 3)
        fail("the table pending over the datapath reset was not taken");
      check_status("after the table was taken");

      // rst_n brings back the default table
      power_up(2);
      start_traffic();
      wait_packet(1);
      for (int s = 0; s < ALPHABET; s++)
        reg_expect(REG_HUF_LEN + 7'(s), 16'd6, 16'hFFFF, "after rst_n");
      final_checks();
      finish_test();
    endtask

    // memory BIST from the register

    // a run is 6,160 cycles, counted from the write that starts it
    function automatic void check_bist_time(real span);
      if (span < cycles(BIST_LEAST) || span > cycles(BIST_LIMIT + DP_STOP_CYCLES))
        fail($sformatf("BIST took %0.0f cycles, expected %0d to %0d", span / clk_period, BIST_LEAST, BIST_LIMIT));
      if (verbose)
        $display("%0.1f ns: BIST took %0.0f cycles", $realtime, span / clk_period);
    endfunction

    task automatic test_bist();
      real done, edge24;
      watchdog_ns = 600000.0;
      scene_clear();
      scene_random(5, 3.0, 8.0);
      keep_out(96, 96, 111, 111);
      power_up(4);
      start_traffic();
      wait_packet(0);

      // BIST_START without DP_RST is ignored
      avoid_closes(cycles(300));
      reg_write(REG_CTRL, CTRL_BIST_START);
      check_status("after BIST_START alone");
      reg_expect(REG_CTRL, 16'h0000);
      wait_packet(1);
      reg_write(REG_IRQ_ENABLE, 16'(IRQ_BIST_DONE));
      reg_write(REG_IRQ_STATUS, 16'(IRQ_READY));

      // a run after traffic, with DP_RST cleared while it runs
      sensor_mode = MODE_QUIET;
      bist_running = 1'b1;
      datapath_reset_set(CTRL_BIST_START);
      edge24 = spi_edge24;
      switch_mode_at(edge24 + cycles(DP_STOP_CYCLES + 8), MODE_DROP);
      bist_status = STATUS_BIST_BUSY;
      wait_cycles(20);
      if (bist_pass !== 1'b0)
        fail("bist_pass is high while the first BIST runs");
      check_status("while BIST runs");
      reg_write(REG_CTRL, 16'h0000);
      reg_write(REG_CTRL, CTRL_BIST_START | CTRL_DP_RST);
      reg_write(REG_CTRL, 16'h0000);
      check_status("while BIST runs with DP_RST cleared");

      // halfway through, the run is still busy and not yet done
      wait_until(edge24 + cycles(BIST_LEAST / 2));
      reg_expect(REG_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY | STATUS_BIST_DONE, "halfway through BIST");
      reg_expect(REG_IRQ_STATUS, 16'h0000, 16'(IRQ_BIST_DONE), "halfway through BIST");
      wait_irq(cycles(BIST_LIMIT + 100), "BIST_DONE", done);
      check_bist_time(done - edge24);
      bist_running = 1'b0;
      bist_status = STATUS_BIST_DONE | STATUS_BIST_PASS;
      bist_pass_expect = 1'b1;
      irq_expect |= IRQ_BIST_DONE;
      reg_expect(REG_BIST_FAIL, 16'h0000);
      wait_until(done + cycles(CLEAR_CYCLES - 30));
      sensor_mode = MODE_QUIET;
      datapath_restart(done + cycles(CLEAR_CYCLES - 10), done + cycles(CLEAR_CYCLES + 40));
      start_traffic();
      check_status("after the first BIST");
      check_irq_status("after the first BIST");
      wait_packet(1);

      // a second run, with DP_RST cleared only after the bitmap is ready again
      reg_write(REG_IRQ_STATUS, 16'(IRQ_BIST_DONE));
      avoid_closes(cycles(300));
      sensor_mode = MODE_QUIET;
      bist_running = 1'b1;
      datapath_reset_set(CTRL_BIST_START);
      edge24 = spi_edge24;
      switch_mode_at(edge24 + cycles(DP_STOP_CYCLES + 8), MODE_DROP);
      wait_cycles(20);
      if (bist_pass !== 1'b0)
        fail("bist_pass stays high after a new BIST has started");
      reg_expect(REG_STATUS, STATUS_BIST_BUSY, ~STATUS_BIST_DONE, "while the second BIST runs");
      wait_irq(cycles(BIST_LIMIT + 100), "BIST_DONE", done);
      check_bist_time(done - edge24);
      bist_running = 1'b0;
      bist_status = STATUS_BIST_DONE | STATUS_BIST_PASS;
      bist_pass_expect = 1'b1;
      irq_expect |= IRQ_BIST_DONE;
      wait_until(done + cycles(CLEAR_CYCLES + 100));
      datapath_state = DP_HELD;
      check_status("after the second BIST with DP_RST held");
      reg_expect(REG_BIST_FAIL, 16'h0000);
      datapath_release_after_clear(1'b1);
      start_traffic();
      wait_packet(1);
      final_checks();
      finish_test();
    endtask

    // memory BIST in mbist mode

    task automatic wait_bist_pass(string what);
      real released = release_time;
      int rises = irq_rises;
      while (bist_pass !== 1'b1 && $realtime < released + cycles(BIST_LIMIT + 30)) begin
        @(posedge clk);
        if ($realtime < released + cycles(100) && bist_pass !== 1'b0)
          fail($sformatf("bist_pass is high just after rst_n (%s)", what));
      end
      if (bist_pass !== 1'b1)
        fail($sformatf("bist_pass did not rise within %0d cycles (%s)", BIST_LIMIT + 30, what));
      check_bist_time($realtime - released - cycles(2));
      repeat (500) begin
        @(posedge clk);
        if (bist_pass !== 1'b1)
          fail($sformatf("bist_pass fell after the run (%s)", what));
      end
      if (irq_rises != rises || irq !== 1'b0)
        fail($sformatf("irq rose in mbist mode with every enable at 0 (%s)", what));
    endtask

    task automatic test_mbist();
      watchdog_ns = 400000.0;
      test_mode_next = 1'b1;
      drive_scan_en = 1'b0;
      drive();
      chip_reset();
      chip_release();
      rx_armed = 1'b0;
      wait_bist_pass("first run");

      chip_reset();
      wait_cycles(3);
      if (bist_pass !== 1'b0)
        fail("bist_pass stays high while rst_n is low");
      chip_release();
      rx_armed = 1'b0;
      wait_bist_pass("second run");

      // back to func with rst_n low
      test_mode_next = 1'b0;
      scene_clear();
      scene_random(4, 3.0, 7.0);
      power_up(3);
      start_traffic();
      wait_packet(1);
      final_checks();
      finish_test();
    endtask

    // array edges and the filter threshold

    // cell row 44 pooled alone, against a full cell just above it
    task automatic push_bottom_cells();
      int x = 40 + 4 * random_range(0, 3);
      for (int k = 0; k < 16; k++)
        push_event(KIND_CERTAIN, x + k % 4, 172 + k / 4, 1'b1);
      for (int k = 0; k < random_range(3, 12); k++)
        push_event(KIND_CERTAIN, 40 + random_range(0, 15), 176 + random_range(0, 3), random_word() % 2);
      push_event(KIND_CERTAIN, 52 + random_range(0, 3), 179, 1'b0);
    endtask

    // the write latency is only bounded, so the FILTER_MIN frame is placed from a WINDOW_CYCLES frame that closes
    // the window at once. frames at one phase to clk take effect alike and the next timer close comes exactly
    // SHORT_WINDOW cycles later, which puts the placed write offset - CLOSE_CYCLES to offset cycles after it.
    task automatic filter_at_scan_start(int offset, int value);
      int number, first;
      real reference;

      // reference close, with the sensor quiet around it
      set_window_cycles(1000);
      number = window_at($realtime);
      wait_planned(window_start(number) + cycles(SHORT_WINDOW - 40), "a reference close");
      sensor_mode = MODE_QUIET;
      wait_script_empty();
      wait_until(window_start(number) + cycles(SHORT_WINDOW + 10));
      spi_align(1.3);
      reference = $realtime;
      reg_write(REG_WINDOW_CYCLES, 16'(SHORT_WINDOW));
      schedule_close(number, spi_edge24, spi_edge24 + cycles(WRITE_CYCLES + CLOSE_CYCLES));
      schedule_timer(number + 1, boundary_min[number] + cycles(SHORT_WINDOW),
                     boundary_max[number] + cycles(SHORT_WINDOW + SERVE_CYCLES), SHORT_WINDOW, SERVE_CYCLES);
      wait_until(boundary_max[number] + guard_time());
      sensor_mode = MODE_TRAFFIC;
      push_bottom_cells();

      // the placed write, taken by the window that closes next or by the one after it
      if (offset <= 0)
        first = number + 1;
      else if (offset > CLOSE_CYCLES + TAKE_CYCLES)
        first = number + 2;
      else
        fail("bench: FILTER_MIN placed where either window may take it");
      wait_planned(reference + cycles(SHORT_WINDOW + offset), "the placed FILTER_MIN write");
      spi_write_raw(REG_FILTER_MIN, 16'(value));
      filter_shadow = clamp_filter(16'(value));
      filter_change_time.push_back(spi_edge24);
      filter_change_value.push_back(filter_shadow);
      filter_change_window.push_back(global_id(first));
      wait_until(boundary_max[number + 1] + guard_time());
      push_bottom_cells();
      wait_script_empty();
    endtask

    task automatic test_edges();
      int values [12] = '{2, 3, 0, 4, 5, 9, 6, 7, 8, 15, 1, 6};
      watchdog_ns = 400000.0;
      scene_clear();
      noise_percent = 10;
      out_of_range_percent = 10;
      // one corner blob sweeps row 0, so every word of the first row is set in both sets
      scene_blob(0.0, 0.0, 16.0, 0.0, 2.5);
      scene_blob(239.0, 0.0, 0.0, 0.0, 2.5);
      scene_blob(0.0, 179.0, 0.0, 0.0, 2.5);
      scene_blob(239.0, 179.0, 0.0, 0.0, 2.5);
      scene_blob(0.0, 90.0, 0.0, 15.0, 3.0);
      scene_blob(239.0, 60.0, 0.0, -12.0, 3.0);
      scene_blob(120.0, 178.0, 20.0, 0.0, 1.5);
      scene_blob(60.0, 120.0, 5.0, 5.0, 1.5);
      keep_out(40, 168, 55, 179);

      // out-of-range events are not counted, even before the bitmap is ready
      sensor_mode = MODE_QUIET;
      chip_reset();
      script = {};
      push_reset_probes(6);
      for (int k = 0; k < 20; k++)
        push_event(KIND_OUT_OF_RANGE, k % 2 ? random_range(COLUMNS, 255) : random_range(0, COLUMNS - 1),
                   k % 2 ? random_range(0, 255) : random_range(ROWS, 255), random_word() % 2);
      push_event(KIND_DROP, 239, 179, 1'b1);
      push_event(KIND_DROP, 0, 0, 1'b0);
      chip_release();
      wait_until(release_time + 100.0);
      reg_write(REG_IRQ_ENABLE, 16'(IRQ_READY));
      wait_script_empty();
      check_dropped_events("after out-of-range events");
      await_ready();
      start_traffic();

      // FILTER_MIN written during a scan applies from the next window
      for (int step = 0; step < 12; step++) begin
        int number = window_at($realtime) + 1;
        wait_planned(window_start(number) + cycles(100), "a FILTER_MIN write");
        reg_write(REG_FILTER_MIN, 16'(values[step]));
        reg_expect(REG_FILTER_MIN, 16'(clamp_filter(16'(values[step]))));
        push_bottom_cells();
        wait_script_empty();
      end

      // FILTER_MIN written just before the swap, then just after the first read of a scan
      filter_at_scan_start(0, 2);
      filter_at_scan_start(SCAN_START_OFFSET, 7);
      final_checks();
      finish_test();
    endtask

    // window closes

    task automatic test_windows();
      bit [15:0] value;
      real moment, edge_time [4];
      int scan, number, lengths [4] = '{900, 1500, 800, 1200};
      watchdog_ns = 700000.0;
      scene_clear();
      noise_percent = 25;
      scene_random(4, 3.0, 7.0);
      power_up(3);
      start_traffic();

      // win_sync is ignored while SYNC_EN is 0
      wait_until(window_start(0) + cycles(300));
      sync_pulse(safe_moment($realtime + 3.0));
      wait_cycles(10);
      sync_pulse(safe_moment($realtime + 3.0), 8);

      // a 200-cycle window makes every close wait for the scan
      reg_write(REG_IRQ_ENABLE, 16'(IRQ_DEFERRED));
      reg_write(REG_IRQ_STATUS, 16'(IRQ_READY));
      wait_until(window_start(1) + cycles(SCAN_LIMIT + 20));
      reg_read(REG_MAX_SCAN_CYCLES, value);
      scan = value;
      if (scan < 675 || scan > SCAN_LIMIT)
        fail($sformatf("MAX_SCAN_CYCLES is %0d, outside 675 to %0d", scan, SCAN_LIMIT));
      wait_planned(window_start(2) + cycles(20), "the 200-cycle window");
      reg_write(REG_WINDOW_CYCLES, 16'd200);
      schedule_timer(2, boundary_min[1] + cycles(scan - SCAN_SPREAD), boundary_max[1] + cycles(scan + 4), scan - SCAN_SPREAD,
                     SCAN_SPREAD + 4);
      wait_irq(cycles(400), "DEFERRED", moment);
      if (moment < boundary_min[1] + cycles(200) || moment > boundary_max[1] + cycles(210))
        fail($sformatf("the 200-cycle close request came %0.0f cycles into the window",
                       (moment - boundary_min[1]) / clk_period));
      irq_expect |= IRQ_DEFERRED;
      wait_planned(window_start(2) + cycles(300), "the DEFERRED_CLOSES clear");
      reg_write(REG_DEFERRED_CLOSES, 16'h0000);
      check_irq_status("with closes waiting");
      wait_planned(window_start(6) + cycles(300), "the DEFERRED_CLOSES read");
      reg_expect(REG_DEFERRED_CLOSES, 16'd4, 16'hFFFF, "after four waiting closes");
      set_window_cycles(1000);

      // closes from win_sync, with the timer held off
      set_window_cycles(65535);
      reg_write(REG_CTRL, CTRL_SYNC_EN);
      reg_write(REG_DEFERRED_CLOSES, 16'h0000);
      number = window_at($realtime);
      moment = window_start(number);
      for (int k = 0; k < 4; k++) begin
        moment += cycles(lengths[k]);
        edge_time[k] = safe_moment(moment);
        schedule_close(number + k, edge_time[k] + cycles(2), edge_time[k] + cycles(6));
        moment = edge_time[k] + cycles(6);
      end
      for (int k = 0; k < 4; k++)
        sync_pulse(edge_time[k], k == 2 ? 3 : 5);
      number += 4;

      // a win_sync edge while a close waits is merged into it
      wait_planned(window_start(number) + cycles(20), "the merged close");
      reg_write(REG_WINDOW_CYCLES, 16'd200);
      schedule_close(number, boundary_min[number - 1] + cycles(scan - SCAN_SPREAD),
                     boundary_max[number - 1] + cycles(scan + 4));
      sync_pulse(safe_moment(window_start(number) + cycles(400)));
      reg_write(REG_WINDOW_CYCLES, 16'hFFFF);
      reg_expect(REG_DEFERRED_CLOSES, 16'd1, 16'hFFFF, "after a merged close");
      moment = safe_moment(boundary_max[number] + cycles(1000));
      schedule_close(number + 1, moment + cycles(2), moment + cycles(6));
      sync_pulse(moment);
      number += 2;

      // a timer request and a win_sync edge at the same moment make one close
      wait_planned(window_start(number) + cycles(20), "the close from both sources");
      reg_write(REG_WINDOW_CYCLES, 16'd1000);
      moment = (boundary_min[number - 1] + boundary_max[number - 1]) / 2.0 + cycles(1000 - 3.5);
      schedule_close(number, boundary_min[number - 1] + cycles(996), boundary_max[number - 1] + cycles(1006));
      switch_mode_at(boundary_min[number] - guard_time() - cycles(10), MODE_QUIET);
      sync_pulse(safe_moment(moment));
      wait_cycles(2500);
      reg_read(REG_DEFERRED_CLOSES, value);
      if (value != 1 && value != 2)
        fail($sformatf("DEFERRED_CLOSES reads %0d after a close from both sources", value));
      reg_write(REG_CTRL, 16'h0000);
      final_checks();
      finish_test();
    endtask

    // run selection

    task automatic run();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if ($test$plusargs("verbose"))
        verbose = 1'b1;
      random_state ^= 64'(seed) * 64'hD1B5_4A32_D192_ED03;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_id[slot] = -1;
        slot_waiting[slot] = 1'b0;
        slot_cut[slot] = 1'b0;
        probe_count[slot] = 0;
      end
      default_lengths(length_registers);
      default_lengths(table_lengths[0]);
      default_lengths(table_lengths[1]);

      fork
        count_clk_edges();
        count_sen_edges();
        sensor_driver();
        receiver();
        bus_data_monitor();
        bus_valid_monitor();
        bus_edge_monitor();
        pin_checks();
        irq_monitor();
        stop_on_error();
        watchdog();
      join_none

      case (test_name)
        "workload": test_workload();
        "hazards": test_hazards();
        "sensor_reset": test_sensor_reset();
        "datapath_reset": test_datapath_reset();
        "chip_reset": test_chip_reset();
        "spi": test_spi();
        "tables": test_tables();
        "bist": test_bist();
        "mbist": test_mbist();
        "edges": test_edges();
        "windows": test_windows();
        default: begin
          fail($sformatf("unknown test %s", test_name));
          finish_test();
        end
      endcase
    endtask

  endclass

  efc_bench bench = new();

  initial
    bench.run();

endmodule
