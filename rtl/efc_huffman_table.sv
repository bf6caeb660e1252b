module efc_huffman_table (
  input  logic         clk,
  input  logic         sys_rst_n,
  input  logic         test_enable,

  input  logic [131:0] lengths,
  input  logic         commit,
  output logic         commit_accepted,
  output logic         commit_rejected,
  output logic         table_pending,
  output logic         table_id,
  output logic         table_taken,

  input  logic         take,
  input  logic [5:0]   lookup_symbol,
  output logic [14:0]  code,
  output logic [3:0]   code_length
);

  localparam int SYMBOLS = 33;

  typedef enum logic [1:0] {
    IDLE  = 2'b00,
    CHECK = 2'b01,
    READY = 2'b10
  } state_t;

  state_t                   state;
  logic                     decide;
  logic                     table_valid;
  logic                     take_now;

  logic                     check_run;
  logic [3:0]               check_length;
  logic                     group_valid;
  logic [3:0]               group_length;
  logic [2:0][3:0]          group_count;
  logic                     count_valid;
  logic [3:0]               count_length;
  logic [5:0]               count;
  logic [15:0]              first_code;
  logic [15:0]              code_end;
  logic                     end_valid;
  logic [3:0]               end_length;
  logic [15:0]              end_code;
  logic [15:0]              end_limit;
  logic                     invalid;
  logic                     overfull;

  logic                     check_clk;
  logic                     active_enable;
  logic                     active_clk;
  logic [SYMBOLS-1:0][3:0]  active_length;
  logic [15:0][14:0]        active_by_length;

  logic [3:0]               symbol_length;
  logic [SYMBOLS-2:0]       earlier_same;
  logic [7:0][2:0]          rank_groups;
  logic [3:0]               rank_length;
  logic [14:0]              rank_first;
  logic [5:0]               rank;
  logic [5:0]               sum_rank;
  logic [3:0]               sum_length;
  logic [14:0]              sum_first;
  logic [14:0]              align_code;
  logic [3:0]               align_length;

  // control
  assign take_now = state == READY && take;
  assign table_pending = state == READY;

  always_ff @(posedge clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      state <= IDLE;
      commit_accepted <= 1'b0;
      commit_rejected <= 1'b0;
      table_taken <= 1'b0;
      table_id <= 1'b0;
    end else begin
      commit_accepted <= decide && table_valid;
      commit_rejected <= (commit && state != IDLE) || (decide && !table_valid);
      table_taken <= take_now;
      if (take_now) begin
        table_id <= !table_id;
      end

      case (state)
        IDLE:    if (commit) state <= CHECK;
        CHECK:   if (decide) state <= table_valid ? READY : IDLE;
        default: if (take) state <= IDLE;
      endcase
    end
  end

  // check, one length a cycle from 0 to 15
  // the codes of every length must end at or below 2^length, which is the
  // Kraft sum taken one length at a time. a length of 0 fills the code space
  // by itself, so a table that has one always fails.
  // the check registers are clocked only while a check runs. first_code is
  // cleared by the check_run cycles ahead of the first count.
  efc_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_run || group_valid || count_valid),
    .test_enable (test_enable),
    .gated_clk   (check_clk)
  );

  for (genvar group = 0; group < 3; group++) begin : g_group
    logic [3:0] tally;

    always_comb begin
      tally = '0;
      for (int s = 11 * group; s < 11 * group + 11; s++) begin
        tally += 4'(lengths[4*s +: 4] == check_length);
      end
    end

    always_ff @(posedge check_clk) begin
      group_count[group] <= tally;
    end
  end

  always_ff @(posedge clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      check_run <= 1'b0;
      check_length <= '0;
      group_valid <= 1'b0;
      count_valid <= 1'b0;
      end_valid <= 1'b0;
      invalid <= 1'b0;
    end else begin
      group_valid <= check_run;
      count_valid <= group_valid;
      end_valid <= count_valid;
      invalid <= end_valid && !decide && (invalid || overfull);

      if (state == IDLE && commit) begin
        check_run <= 1'b1;
        check_length <= '0;
      end else if (check_run) begin
        check_run <= check_length != 4'd15;
        check_length <= check_length + 1'b1;
      end
    end
  end

  always_ff @(posedge check_clk) begin
    group_length <= check_length;
    count <= 6'(group_count[0]) + 6'(group_count[1]) + 6'(group_count[2]);
    count_length <= group_length;
  end

  // first code of each length
  assign code_end = first_code + 16'(count);

  always_ff @(posedge check_clk) begin
    if (count_valid) begin
      first_code <= {code_end[14:0], 1'b0};
    end else begin
      first_code <= '0;
    end
    end_code <= code_end;
    end_length <= count_length;
    end_limit <= 16'd1 << count_length;
  end

  // decision
  assign overfull = end_code > end_limit;
  assign decide = end_valid && end_length == 4'd15;
  assign table_valid = !invalid && !overfull;

  // pending and active tables
  // a canonical code is the first code of its length plus the number of
  // lower symbols of the same length, so a table is kept as its lengths and
  // first codes. the lengths cannot change while a table is pending and are
  // taken straight from the length registers.

  // the gate also opens during reset, because a simulator applies the
  // asynchronous reset of these flops only at a reset or clock edge, and a
  // reset held from time zero has neither
  assign active_enable = take_now || !sys_rst_n;

  efc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  assign active_by_length[0] = '0;

  for (genvar n = 1; n < 16; n++) begin : g_length
    logic [n-1:0] pending_first;
    logic [n-1:0] active_first;

    always_ff @(posedge check_clk) begin
      if (count_valid && count_length == n) begin
        pending_first <= first_code[n-1:0];
      end
    end

    always_ff @(posedge active_clk or negedge sys_rst_n) begin
      if (!sys_rst_n) begin
        active_first <= '0;
      end else begin
        active_first <= pending_first;
      end
    end

    assign active_by_length[n] = 15'(active_first);
  end

  for (genvar s = 0; s < SYMBOLS; s++) begin : g_symbol
    always_ff @(posedge active_clk or negedge sys_rst_n) begin
      if (!sys_rst_n) begin
        active_length[s] <= 4'd6;
      end else begin
        active_length[s] <= lengths[4*s +: 4];
      end
    end
  end

  // lookup, four cycles
  // only the first stage reads the active table, so a take at the first
  // symbol of a packet leaves the lookups of the packet before it intact
  always_comb begin
    symbol_length = '0;
    for (int s = 0; s < SYMBOLS; s++) begin
      if (lookup_symbol == 6'(s)) begin
        symbol_length = active_length[s];
      end
    end
  end

  // rank among the lower symbols of the same length
  for (genvar s = 0; s < SYMBOLS - 1; s++) begin : g_rank
    assign earlier_same[s] = active_length[s] == symbol_length && lookup_symbol > 6'(s);
  end

  for (genvar group = 0; group < 8; group++) begin : g_rank_group
    always_ff @(posedge clk) begin
      rank_groups[group] <= 3'(earlier_same[4*group]) + 3'(earlier_same[4*group+1])
                          + 3'(earlier_same[4*group+2]) + 3'(earlier_same[4*group+3]);
    end
  end

  always_ff @(posedge clk) begin
    rank_length <= symbol_length;
    rank_first <= active_by_length[symbol_length];
  end

  assign rank = ((6'(rank_groups[0]) + 6'(rank_groups[1])) + (6'(rank_groups[2]) + 6'(rank_groups[3])))
              + ((6'(rank_groups[4]) + 6'(rank_groups[5])) + (6'(rank_groups[6]) + 6'(rank_groups[7])));

  always_ff @(posedge clk) begin
    sum_rank <= rank;
    sum_length <= rank_length;
    sum_first <= rank_first;
  end

  always_ff @(posedge clk) begin
    align_code <= sum_first + 15'(sum_rank);
    align_length <= sum_length;
  end

  // codes leave the table left-aligned in 15 bits
  always_ff @(posedge clk) begin
    code <= align_code << (4'd15 - align_length);
    code_length <= align_length;
  end

endmodule
