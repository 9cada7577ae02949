module tc_line_counters
  import tc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       issue_valid,
  input  logic                       issue_replay,
  input  logic [SET_BITS-1:0]        replay_head_set,
  input  logic [SET_BITS-1:0]        lookup_head_set,
  input  logic [(1 << SET_BITS)-1:0] replay_set_lines,
  input  logic [(1 << SET_BITS)-1:0] lookup_set_lines,
  input  logic                       compare_valid,
  input  logic [SET_BITS-1:0]        compare_set,
  output logic [WAYS-1:0]            set_full,

  input  logic [WAYS-1:0]            hit_increments,
  input  logic                       join_increment,
  input  logic [7:0]                 join_row,
  input  logic                       decrement,
  input  logic [7:0]                 decrement_row,
  input  logic                       load,
  input  logic [7:0]                 load_row,
  input  logic [3:0]                 load_value,

  input  logic [(1 << SET_BITS)-1:0] test_set_lines,
  input  logic [SET_BITS-1:0]        test_set,
  input  logic [1:0]                 victim_way,
  input  logic [7:0]                 victim_row,
  output logic                       victim_zero,
  input  logic                       fill_write
);

  localparam int SETS = 1 << SET_BITS;
  localparam int LINES = WAYS * SETS;

  // increment register
  // An increment decided in cycle 4 is added at the end of cycle 5, so the 256-way
  // decode starts from a flop. Every reader of a counter adds the held increment.
  logic       pending;
  logic       pending_hit;
  logic [7:0] pending_row;
  logic       hit_increment;
  logic [7:0] hit_row;

  assign hit_increment = hit_increments != '0;
  assign hit_row = {compare_set, hit_increments[3] | hit_increments[2], hit_increments[3] | hit_increments[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= hit_increment || join_increment;
    end
  end

  always_ff @(posedge clk) begin
    pending_hit <= hit_increment;
    pending_row <= hit_increment ? hit_row : join_row;
  end

  // one counter per line; an increment and a decrement on one line cancel
  logic [LINES-1:0][3:0] counts;
  logic [LINES-1:0]      up;
  logic [LINES-1:0]      down;
  logic [LINES-1:0]      loaded;

  tc_row_decoder u_increment_decoder (
    .enable(pending),
    .row(pending_row),
    .lines(up)
  );

  tc_row_decoder u_decrement_decoder (
    .enable(decrement),
    .row(decrement_row),
    .lines(down)
  );

  tc_row_decoder u_load_decoder (
    .enable(load),
    .row(load_row),
    .lines(loaded)
  );

  // a loaded line takes no increment or decrement in the same cycle
  logic [LINES-1:0][3:0] next_counts;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      next_counts[line] = counts[line] + {{3{down[line] && !up[line]}}, up[line] ^ down[line]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        counts[line] <= loaded[line] ? load_value : next_counts[line];
      end
    end
  end

  // counters of the set under compare
  // Both queue heads read their set's counters in cycle 3 and the issue choice selects
  // one. This cycle's updates of the chosen rows are added after the select, so cycle 4
  // adds only the held increment.
  logic [WAYS-1:0][3:0] replay_counts;
  logic [WAYS-1:0][3:0] lookup_counts;
  logic [WAYS-1:0][3:0] head_counts;
  logic [WAYS-1:0][3:0] issue_counts;
  logic [WAYS-1:0][3:0] compare_counts;
  logic                 hit_same_set;
  logic                 join_same_set;
  logic [WAYS-1:0]      pending_ways;

  always_comb begin
    replay_counts = '0;
    lookup_counts = '0;
    for (int set = 0; set < SETS; set++) begin
      replay_counts = replay_counts | (replay_set_lines[set] ? counts[set * WAYS +: WAYS] : '0);
      lookup_counts = lookup_counts | (lookup_set_lines[set] ? counts[set * WAYS +: WAYS] : '0);
    end
  end

  assign head_counts = issue_replay ? replay_counts : lookup_counts;

  // row matches of both heads, selected with the counts
  logic [WAYS-1:0] replay_up;
  logic [WAYS-1:0] replay_down;
  logic [WAYS-1:0] replay_load;
  logic [WAYS-1:0] lookup_up;
  logic [WAYS-1:0] lookup_down;
  logic [WAYS-1:0] lookup_load;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic row_up;
      logic row_down;
      replay_up[way] = pending && pending_row == {replay_head_set, 2'(way)};
      replay_down[way] = decrement && decrement_row == {replay_head_set, 2'(way)};
      replay_load[way] = load && load_row == {replay_head_set, 2'(way)};
      lookup_up[way] = pending && pending_row == {lookup_head_set, 2'(way)};
      lookup_down[way] = decrement && decrement_row == {lookup_head_set, 2'(way)};
      lookup_load[way] = load && load_row == {lookup_head_set, 2'(way)};
      row_up = issue_replay ? replay_up[way] : lookup_up[way];
      row_down = issue_replay ? replay_down[way] : lookup_down[way];
      issue_counts[way] = (issue_replay ? replay_load[way] : lookup_load[way]) ? load_value
                          : head_counts[way] + {{3{row_down && !row_up}}, row_up ^ row_down};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      compare_counts <= issue_counts;
      hit_same_set <= issue_replay ? compare_set == replay_head_set : compare_set == lookup_head_set;
      join_same_set <= issue_replay ? join_row[7:2] == replay_head_set : join_row[7:2] == lookup_head_set;
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      pending_ways[way] = pending && (pending_hit ? hit_same_set : join_same_set) && pending_row[1:0] == 2'(way);
      set_full[way] = (compare_counts[way] == 4'd15) || (compare_counts[way] == 4'd14 && pending_ways[way]);
    end
  end

  // victim test
  // The four ways of the victim's set are tested for the next cycle, with the increment
  // that this cycle's hit is about to hold, and the victim's way picks the result. A join
  // reaches the fill's row only in its valid-set cycle, after the last test.
  logic [WAYS-1:0][3:0] test_counts;
  logic [WAYS-1:0]      test_zero;
  logic [WAYS-1:0]      zero_ways;

  always_comb begin
    test_counts = '0;
    for (int set = 0; set < SETS; set++) begin
      test_counts = test_counts | (test_set_lines[set] ? counts[set * WAYS +: WAYS] : '0);
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic [7:0] row;
      logic       row_up;
      logic       row_down;
      logic       row_hit;
      row = {test_set, 2'(way)};
      row_up = pending && pending_row == row;
      row_down = decrement && decrement_row == row;
      row_hit = hit_increments[way] && compare_set == test_set;
      test_zero[way] = ((test_counts[way] == 4'd0 && row_up == row_down)
                        || (test_counts[way] == 4'd1 && row_down && !row_up))
                       && !row_hit;
    end
  end

  always_ff @(posedge clk) begin
    zero_ways <= test_zero;
  end

  assign victim_zero = zero_ways[victim_way];

  // checks
  logic [3:0] pending_count;
  logic [3:0] decrement_count;
  logic [3:0] victim_count;

  assign pending_count = counts[pending_row];
  assign decrement_count = counts[decrement_row];
  assign victim_count = counts[victim_row];

  // checks
`ifndef SYNTHESIS
  // the state is random until the first reset, so the checks start after rst_n is first seen low
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_wrap_up: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(pending && !(decrement && decrement_row == pending_row) && !(load && load_row == pending_row)) || (pending_count != 4'd15));
  no_wrap_down: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(decrement && !(pending && decrement_row == pending_row)) || (decrement_count != 4'd0));
  no_increment_on_load: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(load && pending && pending_row == load_row));
  load_on_idle_line: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !load || (counts[load_row] == 4'd0 && !(decrement && decrement_row == load_row)));
  fill_after_last_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !fill_write || (victim_count == 4'd0 && !(pending && pending_row == victim_row)));
  set_matches_current: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !compare_valid || pending_ways == ((pending && pending_row[7:2] == compare_set) ? WAYS'(1) << pending_row[1:0] : '0));
  compare_counts_current: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !compare_valid || compare_counts == counts[compare_set * WAYS +: WAYS]);
  one_increment: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(hit_increment && join_increment));
`endif

endmodule
