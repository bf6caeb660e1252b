`timescale 1ns/1ps

module bus_phase_tb;

  // host window at the pins
  localparam real SETUP_NS = 4.0;
  localparam real HOLD_NS = 1.0;

  localparam real SPI_HALF_NS = 20.0;
  localparam real SENSOR_DELAY_NS = 2.0;

  // registers
  localparam bit [6:0] REG_ID = 7'h00;
  localparam bit [6:0] REG_STATUS = 7'h02;
  localparam bit [6:0] REG_WINDOW_CYCLES = 7'h03;
  localparam bit [6:0] REG_FILTER_MIN = 7'h04;
  localparam bit [15:0] CHIP_ID = 16'hEFC1;
  localparam bit [15:0] STATUS_READY = 16'h0001;

  // run
  localparam int RESET_CYCLES = 30;
  localparam int WINDOW_CYCLES = 800;
  localparam int FILTER_MIN = 2;
  localparam int EVENT_WINDOWS = 16;
  localparam int DRAIN_WINDOWS = 3;
  localparam int READY_POLLS = 20;
  localparam int WATCHDOG_CYCLES = 40000;

  // least activity for a pass
  localparam int MIN_EDGES = 10000;
  localparam int MIN_WORDS = 3000;
  localparam int MIN_IDLE_WORDS = 6000;
  localparam int MIN_PACKETS = 12;
  localparam int MIN_DATA_CHANGES = 2000;

  // packets
  localparam bit [7:0] SYNC = 8'hE5;
  localparam int MIN_PAYLOAD = 22;
  localparam int MAX_PAYLOAD = 324;

  logic clk = 1'b0;
  logic sen_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sen_valid = 1'b0;
  logic sen_pol = 1'b0;
  logic [7:0] sen_x = '0;
  logic [7:0] sen_y = '0;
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
    .sen_clk   (sen_clk),
    .sen_valid (sen_valid),
    .sen_pol   (sen_pol),
    .sen_x     (sen_x),
    .sen_y     (sen_y),
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_data  (out_data),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .win_sync  (win_sync),
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .bist_pass (bist_pass)
  );

  real period_ns = 10.0;
  bit armed = 1'b0;
  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL: %s", reason);
    $finish;
  endfunction

  // clocks

  real clk_rise_ns = -1.0;
  int armed_cycles = 0;

  // The high time is swept over the 45% to 55% allowed at the pin. The rising out_clk edge follows the
  // falling clk edge, so the bus has the least setup at 45% and the least hold at 55%.
  task automatic run_clk();
    int cycle = 0;
    real high_ns;
    #(period_ns / 2.0);
    forever begin
      high_ns = period_ns * real'(45 + cycle % 11) / 100.0;
      clk_rise_ns = $realtime;
      clk = 1'b1;
      if (armed)
        armed_cycles++;
      #(high_ns);
      clk = 1'b0;
      #(period_ns - high_ns);
      cycle++;
    end
  endtask

  task automatic run_sen_clk();
    #(1.1 * period_ns);
    forever begin
      sen_clk = 1'b1;
      #(period_ns / 2.0);
      sen_clk = 1'b0;
      #(period_ns / 2.0);
    end
  endtask

  task automatic watchdog();
    #(WATCHDOG_CYCLES * period_ns);
    fail($sformatf("watchdog, still running after %0.0f ns", $realtime));
  endtask

  task automatic wait_cycles(int cycles);
    #(cycles * period_ns);
  endtask

  // output changes

  real data_changes[$];
  real valid_changes[$];
  real data_last_ns = -1.0;
  real valid_last_ns = -1.0;
  int data_change_count = 0;

  // Changes within one time step are taken as one, since zero-delay logic may pass through
  // intermediate values there that no pin would show.
  function automatic void note_change(string name, ref real changes[$], ref real last_ns);
    real now_ns = $realtime;
    if (now_ns == last_ns)
      return;
    if (armed && last_ns >= clk_rise_ns)
      fail($sformatf("%s changed twice in one clk period, %0.3f ns and %0.3f ns after the rising clk edge at %0.3f ns",
                     name, last_ns - clk_rise_ns, now_ns - clk_rise_ns, clk_rise_ns));
    changes.push_back(now_ns);
    last_ns = now_ns;
  endfunction

  always @(out_data) begin
    if (armed && $realtime != data_last_ns)
      data_change_count++;
    note_change("out_data", data_changes, data_last_ns);
  end

  always @(out_valid)
    note_change("out_valid", valid_changes, valid_last_ns);

  // A change in the same time step as the edge counts as after it, whichever process ran first.
  function automatic void check_window(string name, ref real changes[$], input real edge_ns);
    foreach (changes[i]) begin
      if (changes[i] >= edge_ns && changes[i] < edge_ns + HOLD_NS)
        fail($sformatf("%s changed %0.3f ns after a rising out_clk edge (edge at %0.3f ns, hold %0.1f ns)",
                       name, changes[i] - edge_ns, edge_ns, HOLD_NS));
      else if (changes[i] > edge_ns - SETUP_NS && changes[i] < edge_ns)
        fail($sformatf("%s changed %0.3f ns before a rising out_clk edge (edge at %0.3f ns, setup %0.1f ns)",
                       name, edge_ns - changes[i], edge_ns, SETUP_NS));
    end
    while (changes.size() > 0 && changes[0] <= edge_ns - SETUP_NS)
      void'(changes.pop_front());
  endfunction

  // host capture

  int edge_count = 0;
  int word_count = 0;
  int idle_count = 0;
  int packet_count = 0;
  int packet_words = 0;
  int packet_length = 0;
  int next_window = 0;
  bit [15:0] header_high = '0;

  function automatic void capture_word();
    int window;

    if (out_valid !== 1'b1) begin
      if (out_valid !== 1'b0)
        fail("out_valid is unknown");
      else if (out_data !== 16'h0000)
        fail($sformatf("out_data is %04h while out_valid is low", out_data));
      else if (packet_words != 0)
        fail($sformatf("out_valid fell after %0d bus words of a packet of %0d", packet_words, packet_length));
      idle_count++;
      return;
    end
    word_count++;

    if (packet_words == 0) begin
      if (out_data[15:8] != SYNC)
        fail($sformatf("packet header begins with %04h, not the sync pattern", out_data));
      header_high = out_data;
      packet_length = 0;
    end else if (packet_words == 1) begin
      window = {header_high[7:0], out_data[15:12]};
      if (out_data[8:0] < MIN_PAYLOAD || out_data[8:0] > MAX_PAYLOAD)
        fail($sformatf("packet header %04h%04h gives a payload of %0d words", header_high, out_data, out_data[8:0]));
      if (window != next_window)
        fail($sformatf("packet of window %0d came where window %0d was due", window, next_window));
      next_window = (window + 1) % 4096;
      packet_length = 2 * (1 + out_data[8:0]);
    end

    packet_words++;
    if (packet_words >= 2 && packet_words == packet_length) begin
      packet_count++;
      packet_words = 0;
    end
  endfunction

  task automatic check_edges();
    real edge_ns;
    wait (armed);
    forever begin
      @(posedge out_clk);
      edge_ns = $realtime;
      edge_count++;

      // every change up to the end of the hold window has been noted by then
      #(HOLD_NS);
      check_window("out_data", data_changes, edge_ns);
      check_window("out_valid", valid_changes, edge_ns);
      capture_word();
    end
  endtask

  // spi host

  // Frames start 3 ns after a rising clk edge, and SPI edges come in steps of 10 ns, so at a 10 ns
  // period no SPI edge meets a clk edge.
  task automatic spi_frame(input bit read, input bit [6:0] address, input bit [15:0] data, output bit [15:0] value);
    bit [23:0] outgoing = {read, address, read ? 16'h0000 : data};
    int edges = read ? 32 : 24;

    @(posedge clk);
    #(0.3 * period_ns);
    value = '0;
    spi_cs_n = 1'b0;
    spi_mosi = outgoing[23];
    #(SPI_HALF_NS);

    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      if (read && edge_number >= 17)
        value[32 - edge_number] = spi_miso;
      spi_sck = 1'b1;
      #(SPI_HALF_NS / 2.0);
      spi_mosi = edge_number < 24 ? outgoing[23 - edge_number] : 1'b0;
      #(SPI_HALF_NS / 2.0);
      spi_sck = 1'b0;
      #(SPI_HALF_NS);
    end

    spi_cs_n = 1'b1;
    #(3.0 * SPI_HALF_NS);
  endtask

  task automatic spi_write(input bit [6:0] address, input bit [15:0] data);
    bit [15:0] ignored;
    spi_frame(1'b0, address, data, ignored);
  endtask

  task automatic spi_read(input bit [6:0] address, output bit [15:0] value);
    spi_frame(1'b1, address, 16'h0000, value);
  endtask

  // sensor

  bit [31:0] random_state = 32'h2F6B_91C3;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Events come in 2 x 2 squares of one polarity, so that each keeps 3 neighbours through the filter.
  task automatic send_events(int cycles);
    int left = 0;
    bit [7:0] corner_x = '0;
    bit [7:0] corner_y = '0;
    bit polarity = 1'b0;

    repeat (cycles) begin
      @(posedge sen_clk);
      #(SENSOR_DELAY_NS);
      if (left == 0 && random_word() % 2 == 0) begin
        corner_x = 8'(random_word() % 239);
        corner_y = 8'(random_word() % 179);
        polarity = 1'(random_word());
        left = 4;
      end
      sen_valid = left > 0;
      if (left > 0) begin
        sen_pol = polarity;
        sen_x = corner_x + 8'((4 - left) % 2);
        sen_y = corner_y + 8'((4 - left) / 2);
        left--;
      end
    end

    @(posedge sen_clk);
    #(SENSOR_DELAY_NS);
    sen_valid = 1'b0;
  endtask

  // test

  task automatic check_activity();
    if (edge_count < MIN_EDGES)
      fail($sformatf("%0d rising out_clk edges seen, fewer than %0d", edge_count, MIN_EDGES));
    else if (edge_count < armed_cycles - 1 || edge_count > armed_cycles + 1)
      fail($sformatf("%0d rising out_clk edges seen in %0d clk cycles", edge_count, armed_cycles));
    else if (word_count < MIN_WORDS)
      fail($sformatf("%0d bus words with out_valid high seen, fewer than %0d", word_count, MIN_WORDS));
    else if (idle_count < MIN_IDLE_WORDS)
      fail($sformatf("%0d bus words with out_valid low seen, fewer than %0d", idle_count, MIN_IDLE_WORDS));
    else if (packet_count < MIN_PACKETS)
      fail($sformatf("%0d packets seen, fewer than %0d", packet_count, MIN_PACKETS));
    else if (data_change_count < MIN_DATA_CHANGES)
      fail($sformatf("out_data changed %0d times, fewer than %0d", data_change_count, MIN_DATA_CHANGES));
  endtask

  task automatic run_test();
    bit [15:0] value;

    // reset
    #((RESET_CYCLES + 0.25) * period_ns);
    rst_n = 1'b1;
    armed = 1'b1;
    #(100.0);

    // setup
    spi_read(REG_ID, value);
    if (value != CHIP_ID)
      fail($sformatf("ID reads %04h, expected %04h", value, CHIP_ID));
    spi_write(REG_WINDOW_CYCLES, 16'(WINDOW_CYCLES));
    spi_write(REG_FILTER_MIN, 16'(FILTER_MIN));
    spi_read(REG_WINDOW_CYCLES, value);
    if (value != 16'(WINDOW_CYCLES))
      fail($sformatf("WINDOW_CYCLES reads %0d after a write of %0d", value, WINDOW_CYCLES));

    // clear pass
    for (int poll = 0; poll < READY_POLLS; poll++) begin
      spi_read(REG_STATUS, value);
      if (value & STATUS_READY)
        break;
    end
    if (!(value & STATUS_READY))
      fail($sformatf("STATUS.READY still 0 after %0d reads", READY_POLLS));

    // traffic
    send_events(EVENT_WINDOWS * WINDOW_CYCLES);
    wait_cycles(DRAIN_WINDOWS * WINDOW_CYCLES);

    $display("bus_phase_tb: %0d rising out_clk edges in %0d clk cycles checked, %0d bus words in %0d packets, %0d idle words, %0d out_data changes",
             edge_count, armed_cycles, word_count, packet_count, idle_count, data_change_count);
    check_activity();
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    fork
      run_clk();
      run_sen_clk();
      watchdog();
      check_edges();
    join_none
    run_test();
  end

endmodule
