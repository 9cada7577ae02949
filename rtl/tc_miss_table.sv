module tc_miss_table
  import tc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       issue_valid,
  input  logic [SLICE_LINE_BITS-1:0] issue_line,

  input  logic                       compare_valid,
  input  logic [SLICE_LINE_BITS-1:0] compare_line,
  input  logic [SLOT_BITS-1:0]       compare_slot,
  input  logic [LANES-1:0]           compare_lanes,
  input  logic [2*LANES-1:0]         compare_words,
  input  logic                       hit,
  input  logic [WAYS-1:0]            hit_ways,
  input  logic [WAYS-1:0]            set_full,
  input  logic                       read_queue_full,
  output logic                       hit_accept,
  output logic                       replay,
  output logic                       join_fill,

  output logic                       ms_valid,
  output logic [MSHR_ID_BITS-1:0]    ms_entry,
  output logic [SLICE_LINE_BITS-1:0] ms_line,
  input  logic                       ms_credit,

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
  localparam int WAITER_BITS = $clog2(WAITER_ENTRIES);
  localparam int CREDIT_BITS = $clog2(MISS_CREDITS + 1);

  // entries
  logic [MSHR_ENTRIES-1:0]    entry_valid;
  logic [MSHR_ENTRIES-1:0]    entry_sent;
  logic [MSHR_ENTRIES-1:0]    entry_filling;
  logic [SLICE_LINE_BITS-1:0] entry_line [MSHR_ENTRIES];
  logic [MSHR_ENTRIES-1:0][3:0] entry_count;

  // compare against the table in cycle 3, registered for cycle 4
  logic [MSHR_ENTRIES-1:0] early_match;
  logic                    same_as_previous;
  logic [MSHR_ENTRIES-1:0] allocated_last;

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
        early_match[entry] <= entry_valid[entry] && entry_line[entry] == issue_line;
      end
      same_as_previous <= compare_valid && issue_line == compare_line;
    end
  end

  // match in cycle 4, including the entry allocated by the lookup just before
  logic [MSHR_ENTRIES-1:0] match;
  logic [ENTRY_BITS-1:0]   match_index;
  logic                    any_match;
  logic                    match_full;
  logic [ENTRY_BITS-1:0]   free_index;
  logic                    entry_free;
  logic [WAITER_BITS-1:0]  waiter_free_index;
  logic                    waiter_free;
  logic                    miss;
  logic                    join_entry;
  logic                    allocate;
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
    for (int entry = MSHR_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_index = ENTRY_BITS'(entry);
        entry_free = 1'b1;
      end
    end

    waiter_free_index = '0;
    waiter_free = 1'b0;
    for (int waiter = WAITER_ENTRIES - 1; waiter >= 0; waiter--) begin
      if (!waiter_used[waiter]) begin
        waiter_free_index = WAITER_BITS'(waiter);
        waiter_free = 1'b1;
      end
    end
  end

  // outcome of cycle 4
  assign hit_accept = hit && ((hit_ways & set_full) == '0) && !read_queue_full;
  assign miss = compare_valid && !hit;
  assign join_entry = miss && any_match && !match_full && waiter_free;
  assign allocate = miss && !any_match && entry_free && waiter_free;
  assign replay = compare_valid && !hit_accept && !join_entry && !allocate;

  // a join in the valid-set cycle is ready at once and counts into the loaded counter
  assign join_fill = join_entry && fill_validate && (MSHR_ID_BITS'(match_index) == fill_entry);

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
      allocated_last <= '0;
      if (allocate) begin
        entry_valid[free_index] <= 1'b1;
        entry_sent[free_index] <= 1'b0;
        entry_filling[free_index] <= 1'b0;
        allocated_last[free_index] <= 1'b1;
      end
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

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_line[free_index] <= compare_line;
      entry_count[free_index] <= 4'd1;
    end
    if (join_entry) begin
      entry_count[match_index] <= entry_count[match_index] + 4'd1;
    end
  end

  assign fill_waiting = fill_in_range && entry_valid[fill_index] && entry_sent[fill_index] && !entry_filling[fill_index];
  assign fill_line = entry_line[fill_index];
  assign fill_waiters = entry_count[fill_index];
  assign entry_freed = release_valid;

  // waiter store
  logic [ENTRY_BITS-1:0]      waiter_entry [WAITER_ENTRIES];
  logic [7:0]                 waiter_rows [WAITER_ENTRIES];
  logic [SLOT_BITS-1:0]       waiter_slots [WAITER_ENTRIES];
  logic [LANES-1:0]           waiter_lanes [WAITER_ENTRIES];
  logic [2*LANES-1:0]         waiter_words [WAITER_ENTRIES];
  logic                       waiter_load;
  logic [WAITER_BITS-1:0]     ready_index;
  logic                       ready_found;

  always_comb begin
    ready_index = '0;
    ready_found = 1'b0;
    for (int waiter = WAITER_ENTRIES - 1; waiter >= 0; waiter--) begin
      if (waiter_used[waiter] && waiter_ready[waiter]) begin
        ready_index = WAITER_BITS'(waiter);
        ready_found = 1'b1;
      end
    end
  end

  assign waiter_load = ready_found && (!waiter_valid || waiter_take);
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
      if (waiter_load) begin
        waiter_used[ready_index] <= 1'b0;
      end
      if (join_entry || allocate) begin
        waiter_used[waiter_free_index] <= 1'b1;
        waiter_ready[waiter_free_index] <= join_fill;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int waiter = 0; waiter < WAITER_ENTRIES; waiter++) begin
      if (fill_validate && waiter_used[waiter] && !waiter_ready[waiter] && waiter_entry[waiter] == fill_index) begin
        waiter_rows[waiter] <= fill_row;
      end
    end
    if (join_entry || allocate) begin
      waiter_entry[waiter_free_index] <= allocate ? free_index : match_index;
      waiter_rows[waiter_free_index] <= fill_row;
      waiter_slots[waiter_free_index] <= compare_slot;
      waiter_lanes[waiter_free_index] <= compare_lanes;
      waiter_words[waiter_free_index] <= compare_words;
    end
  end

  // waiter read register, one ready waiter a cycle towards the arbiter
  logic [9:0] first_beat;
  logic [9:0] second_beat;

  tc_beat_split u_beat_split (
    .lanes(waiter_lanes[ready_index]),
    .words(waiter_words[ready_index]),
    .first_beat(first_beat),
    .second_beat(second_beat)
  );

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
    if (waiter_load) begin
      waiter_row <= waiter_rows[ready_index];
      waiter_slot <= waiter_slots[ready_index];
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

  one_entry_per_line: assert property (@(posedge clk) disable iff (!rst_n)
    !allocate || table_match == '0);
  miss_joins_at_once: assert property (@(posedge clk) disable iff (!rst_n)
    !(miss && table_match != '0) || (match == table_match));
  join_when_possible: assert property (@(posedge clk) disable iff (!rst_n)
    !(miss && any_match && !match_full && waiter_free) || (join_entry));
  no_waiter_wrap: assert property (@(posedge clk) disable iff (!rst_n)
    !join_entry || entry_count[match_index] != 4'd15);
  no_join_after_valid_set: assert property (@(posedge clk) disable iff (!rst_n)
    !join_entry || !(release_valid && release_index == match_index));
  fill_names_waiting_entry: assert property (@(posedge clk) disable iff (!rst_n)
    !fill_accept || fill_waiting);

endmodule
