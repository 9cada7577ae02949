module tc_miss_table
  import tc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       issue_valid,
  input  logic                       issue_replay,
  input  logic [SLICE_LINE_BITS-1:0] replay_head_line,
  input  logic [SLICE_LINE_BITS-1:0] lookup_head_line,

  input  logic                       compare_valid,
  input  logic [SLICE_LINE_BITS-1:0] compare_line,
  input  logic [SLOT_BITS-1:0]       compare_slot,
  input  logic [LANES-1:0]           compare_lanes,
  input  logic [9:0]                 compare_first_beat,
  input  logic [9:0]                 compare_second_beat,
  input  logic [WAYS-1:0]            hit_ways,
  input  logic [WAYS-1:0]            set_full,
  input  logic                       read_queue_full,
  output logic                       hit_accept,
  output logic [WAYS-1:0]            accept_ways,
  output logic                       replay,
  output logic                       join_fill,

  output logic                       ms_valid,
  output logic [MSHR_ID_BITS-1:0]    ms_entry,
  output logic [SLICE_LINE_BITS-1:0] ms_line,
  input  logic                       ms_credit,

  input  logic [MSHR_ID_BITS-1:0]    arriving_entry,
  output logic [SET_BITS-1:0]        arriving_set,
  output logic [7:0]                 arriving_set_upper,
  output logic [7:0]                 arriving_set_lower,
  input  logic [MSHR_ID_BITS-1:0]    fill_entry,
  output logic                       fill_waiting,
  output logic [SLICE_LINE_BITS-1:0] fill_line,
  input  logic                       fill_accept,
  input  logic                       fill_validate,
  input  logic [7:0]                 fill_row,
  output logic [3:0]                 fill_waiters,
  input  logic                       release_valid,
  input  logic [$clog2(MSHR_ENTRIES)-1:0] release_entry,

  output logic                       waiter_valid,
  output logic [7:0]                 waiter_row,
  output logic [SLOT_BITS-1:0]       waiter_slot,
  output logic [9:0]                 waiter_first_beat,
  output logic [9:0]                 waiter_second_beat,
  input  logic                       waiter_take,

  output logic                       entry_freed,
  output logic                       waiter_freed,
  output logic                       empty
);

  localparam int ENTRY_BITS = $clog2(MSHR_ENTRIES);
  localparam int CREDIT_BITS = $clog2(MISS_CREDITS + 1);

  // entries
  logic [MSHR_ENTRIES-1:0]    entry_valid;
  logic [MSHR_ENTRIES-1:0]    entry_sent;
  logic [MSHR_ENTRIES-1:0]    entry_filling;
  logic [SLICE_LINE_BITS-1:0] entry_line [MSHR_ENTRIES];
  logic [MSHR_ENTRIES-1:0][3:0] entry_count;

  // compare against the table in cycle 3, registered for cycle 4
  // both queue heads are compared, so the issue choice only selects the result
  logic [MSHR_ENTRIES-1:0] replay_head_match;
  logic [MSHR_ENTRIES-1:0] lookup_head_match;
  logic [MSHR_ENTRIES-1:0] early_match;
  logic                    same_as_previous;
  logic [MSHR_ENTRIES-1:0] allocated_last;

  always_comb begin
    for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
      replay_head_match[entry] = entry_valid[entry] && entry_line[entry] == replay_head_line;
      lookup_head_match[entry] = entry_valid[entry] && entry_line[entry] == lookup_head_line;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      early_match <= issue_replay ? replay_head_match : lookup_head_match;
      same_as_previous <= compare_valid
                          && (issue_replay ? replay_head_line == compare_line : lookup_head_line == compare_line);
    end
  end

  // match in cycle 4, including the entry allocated by the lookup just before
  logic [MSHR_ENTRIES-1:0]   match;
  logic [ENTRY_BITS-1:0]     match_index;
  logic                      any_match;
  logic                      match_full;
  logic [MSHR_ENTRIES-1:0]   free_lines;
  logic [ENTRY_BITS-1:0]     free_index;
  logic                      entry_free;
  logic [WAITER_ENTRIES-1:0] waiter_free_lines;
  logic                      waiter_free;
  logic [WAITER_ENTRIES-1:0] waiter_used;
  logic [WAITER_ENTRIES-1:0] waiter_ready;

  always_comb begin
    match = (early_match | (same_as_previous ? allocated_last : '0)) & entry_valid;
    any_match = match != '0;
    match_index = '0;
    match_full = 1'b0;
    for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
      if (match[entry]) begin
        match_index = match_index | ENTRY_BITS'(entry);
        match_full = match_full | (entry_count[entry] == 4'd15);
      end
    end

    free_index = '0;
    entry_free = 1'b0;
    free_lines = '0;
    for (int entry = MSHR_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_index = ENTRY_BITS'(entry);
        entry_free = 1'b1;
      end
    end
    if (entry_free) begin
      free_lines[free_index] = 1'b1;
    end

    // lowest free waiter, one-hot
    waiter_free = 1'b0;
    for (int waiter = 0; waiter < WAITER_ENTRIES; waiter++) begin
      waiter_free_lines[waiter] = !waiter_used[waiter] && !waiter_free;
      waiter_free = waiter_free || !waiter_used[waiter];
    end
  end

  // outcome of cycle 4
  // the conditions that come from flops are gathered first, so the tag compare
  // meets them in the last gates
  logic [WAYS-1:0] hit_ready;
  logic [WAYS-1:0] hit_blocked;
  logic            join_ready;
  logic            allocate_ready;
  logic            miss_blocked;
  logic            hit_any;
  logic            miss;
  logic            join_entry;
  logic            allocate;
  logic            join_fill_ready;

  assign hit_ready = {WAYS{compare_valid && !read_queue_full}} & ~set_full;
  assign hit_blocked = {WAYS{compare_valid}} & ~hit_ready;
  assign join_ready = compare_valid && any_match && !match_full && waiter_free;
  assign allocate_ready = compare_valid && !any_match && entry_free && waiter_free;
  assign miss_blocked = compare_valid && !join_ready && !allocate_ready;
  assign join_fill_ready = fill_validate && any_match && (MSHR_ID_BITS'(match_index) == fill_entry);

  // at most one way hits
  assign hit_any = hit_ways != '0;
  assign accept_ways = hit_ways & hit_ready;
  assign hit_accept = accept_ways != '0;
  assign miss = compare_valid && !hit_any;
  assign join_entry = !hit_any && join_ready;
  assign allocate = !hit_any && allocate_ready;
  assign replay = ((hit_ways & hit_blocked) != '0) || (!hit_any && miss_blocked);

  // a join in the valid-set cycle is ready at once and counts into the loaded counter
  assign join_fill = join_entry && join_fill_ready;

  // miss requests
  logic [CREDIT_BITS-1:0] miss_credits;
  logic                   credit_returned;
  logic [ENTRY_BITS-1:0]  send_index;
  logic                   send_ready;
  logic                   send;

  always_comb begin
    send_index = '0;
    send_ready = 1'b0;
    for (int entry = MSHR_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_valid[entry] && !entry_sent[entry]) begin
        send_index = ENTRY_BITS'(entry);
        send_ready = 1'b1;
      end
    end
  end

  assign send = send_ready && (miss_credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      miss_credits <= CREDIT_BITS'(MISS_CREDITS);
      ms_valid <= 1'b0;
    end else begin
      credit_returned <= ms_credit;
      if (send && !credit_returned) begin
        miss_credits <= miss_credits - 1'b1;
      end else if (credit_returned && !send) begin
        miss_credits <= miss_credits + 1'b1;
      end
      ms_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      ms_entry <= MSHR_ID_BITS'(send_index);
      ms_line <= entry_line[send_index];
    end
  end

  // entry state
  logic                  fill_in_range;
  logic [ENTRY_BITS-1:0] fill_index;
  logic [ENTRY_BITS-1:0] release_index;

  assign fill_index = fill_entry[ENTRY_BITS-1:0];
  assign release_index = release_entry;
  assign fill_in_range = fill_entry < MSHR_ID_BITS'(MSHR_ENTRIES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_sent <= '0;
      entry_filling <= '0;
      allocated_last <= '0;
    end else begin
      // the free entry's flags are cleared whether or not it is allocated
      entry_sent <= entry_sent & ~free_lines;
      entry_filling <= entry_filling & ~free_lines;
      entry_valid <= entry_valid | (allocate ? free_lines : '0);
      allocated_last <= allocate ? free_lines : '0;
      if (send) begin
        entry_sent[send_index] <= 1'b1;
      end
      if (fill_accept) begin
        entry_filling[fill_index] <= 1'b1;
      end
      if (release_valid) begin
        entry_valid[release_index] <= 1'b0;
      end
    end
  end

  // the free entry takes the lookup's line and a count of one in every cycle, so
  // only the valid bit waits for the outcome
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
      if (free_lines[entry]) begin
        entry_line[entry] <= compare_line;
        entry_count[entry] <= 4'd1;
      end else if (join_entry && match[entry]) begin
        entry_count[entry] <= entry_count[entry] + 4'd1;
      end
    end
  end

  // set of an arriving fill, read in the port cycle
  // it is also given as two decoded halves, taken from decodes of every entry, so the
  // port path ends at a multiplexer
  logic [MSHR_ENTRIES-1:0][7:0] entry_set_upper;
  logic [MSHR_ENTRIES-1:0][7:0] entry_set_lower;
  logic [ENTRY_BITS-1:0]        arriving_index;

  always_comb begin
    for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
      entry_set_upper[entry] = '0;
      entry_set_lower[entry] = '0;
      entry_set_upper[entry][entry_line[entry][5:3]] = 1'b1;
      entry_set_lower[entry][entry_line[entry][2:0]] = 1'b1;
    end
  end

  assign arriving_index = arriving_entry[ENTRY_BITS-1:0];
  assign arriving_set = entry_line[arriving_index][SET_BITS-1:0];
  assign arriving_set_upper = entry_set_upper[arriving_index];
  assign arriving_set_lower = entry_set_lower[arriving_index];
  assign fill_waiting = fill_in_range && entry_valid[fill_index] && entry_sent[fill_index] && !entry_filling[fill_index];
  assign fill_line = entry_line[fill_index];
  assign fill_waiters = entry_count[fill_index];
  assign entry_freed = release_valid;

  // the outcomes against their definitions
`ifndef SYNTHESIS
  // the state is random until the first reset, so the checks start after rst_n is first seen low
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  one_outcome: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !compare_valid || $countones({hit_accept, join_entry, allocate, replay}) == 1);
`endif

  // waiter store
  logic [ENTRY_BITS-1:0]      waiter_entry [WAITER_ENTRIES];
  logic [7:0]                 waiter_rows [WAITER_ENTRIES];
  logic [SLOT_BITS-1:0]       waiter_slots [WAITER_ENTRIES];
  logic [LANES-1:0]           waiter_lanes [WAITER_ENTRIES];
  logic [7:0]                 waiter_banks [WAITER_ENTRIES];
  logic                       waiter_load;
  logic                       waiter_open;
  logic [WAITER_ENTRIES-1:0]  ready_lines;
  logic                       ready_found;

  // lowest ready waiter, one-hot, so the read is an and-or select
  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int waiter = 0; waiter < WAITER_ENTRIES; waiter++) begin
      ready_lines[waiter] = waiter_used[waiter] && waiter_ready[waiter] && !lower;
      lower = lower || (waiter_used[waiter] && waiter_ready[waiter]);
    end
    ready_found = lower;
  end

  assign waiter_open = !waiter_valid || waiter_take;
  assign waiter_load = ready_found && waiter_open;
  assign waiter_freed = waiter_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiter_used <= '0;
      waiter_ready <= '0;
    end else begin
      for (int waiter = 0; waiter < WAITER_ENTRIES; waiter++) begin
        if (fill_validate && waiter_used[waiter] && !waiter_ready[waiter] && waiter_entry[waiter] == fill_index) begin
          waiter_ready[waiter] <= 1'b1;
        end
      end
      waiter_used <= (waiter_used & ~(waiter_load ? ready_lines : '0))
                     | ((join_entry || allocate) ? waiter_free_lines : '0);
      // the free waiter's ready bit is written whether or not it is taken
      for (int waiter = 0; waiter < WAITER_ENTRIES; waiter++) begin
        if (waiter_free_lines[waiter]) begin
          waiter_ready[waiter] <= join_fill_ready;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int waiter = 0; waiter < WAITER_ENTRIES; waiter++) begin
      if (fill_validate && waiter_used[waiter] && !waiter_ready[waiter] && waiter_entry[waiter] == fill_index) begin
        waiter_rows[waiter] <= fill_row;
      end
    end
    // the free waiter is written whether or not it is taken
    for (int waiter = 0; waiter < WAITER_ENTRIES; waiter++) begin
      if (waiter_free_lines[waiter]) begin
        waiter_entry[waiter] <= any_match ? match_index : free_index;
        waiter_rows[waiter] <= fill_row;
        waiter_slots[waiter] <= compare_slot;
        waiter_lanes[waiter] <= compare_lanes;
        waiter_banks[waiter] <= {compare_second_beat[9:6], compare_first_beat[9:6]};
      end
    end
  end

  // waiter read register, one ready waiter a cycle towards the arbiter
  // the banks are stored in beat order, so only the lane numbers follow from the lanes
  logic [7:0]           ready_row;
  logic [SLOT_BITS-1:0] ready_slot;
  logic [LANES-1:0]     ready_lanes;
  logic [7:0]           ready_banks;
  logic [9:0]           first_beat;
  logic [9:0]           second_beat;

  always_comb begin
    ready_row = '0;
    ready_slot = '0;
    ready_lanes = '0;
    ready_banks = '0;
    for (int waiter = 0; waiter < WAITER_ENTRIES; waiter++) begin
      if (ready_lines[waiter]) begin
        ready_row = ready_row | waiter_rows[waiter];
        ready_slot = ready_slot | waiter_slots[waiter];
        ready_lanes = ready_lanes | waiter_lanes[waiter];
        ready_banks = ready_banks | waiter_banks[waiter];
      end
    end
  end

  always_comb begin
    logic [1:0]  position;
    logic [11:0] lane_fields;
    position = 2'd0;
    lane_fields = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (ready_lanes[lane]) begin
        // fields are written at constant indices: Yosys turns a variable part-select into a shifter with a
        // negative offset, which Verilator reads as offset zero when it simulates the Yosys output
        for (int place = 0; place < 4; place++) begin
          if (position == 2'(place)) begin
            lane_fields[6 * (place / 2) + place % 2] = 1'b1;
            lane_fields[6 * (place / 2) + 2 + 2 * (place % 2) +: 2] = 2'(lane);
          end
        end
        position = position + 2'd1;
      end
    end
    first_beat = {ready_banks[3:0], lane_fields[5:0]};
    second_beat = {ready_banks[7:4], lane_fields[11:6]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiter_valid <= 1'b0;
    end else if (waiter_load) begin
      waiter_valid <= 1'b1;
    end else if (waiter_take) begin
      waiter_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (waiter_open) begin
      waiter_row <= ready_row;
      waiter_slot <= ready_slot;
      waiter_first_beat <= first_beat;
      waiter_second_beat <= second_beat;
    end
  end

  assign empty = (entry_valid == '0) && (waiter_used == '0) && !waiter_valid && !ms_valid;

  // checks against the table itself, independent of the cycle-3 compare
  logic [MSHR_ENTRIES-1:0] table_match;

  always_comb begin
    for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
      table_match[entry] = entry_valid[entry] && entry_line[entry] == compare_line;
    end
  end

`ifndef SYNTHESIS
  one_entry_per_line: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !allocate || table_match == '0);
  miss_joins_at_once: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(miss && table_match != '0) || (match == table_match));
  join_when_possible: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(miss && any_match && !match_full && waiter_free) || (join_entry));
  no_waiter_wrap: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !join_entry || entry_count[match_index] != 4'd15);
  no_join_after_valid_set: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !join_entry || !(release_valid && release_index == match_index));
  fill_names_waiting_entry: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !fill_accept || fill_waiting);
`endif

endmodule
