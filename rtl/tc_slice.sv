module tc_slice
  import tc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0]      scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]      scan_out,

  input  logic                              lk_valid,
  input  logic [SLICE_LINE_BITS-1:0]        lk_line,
  input  logic [LANES-1:0]                  lk_lanes,
  input  logic [2*LANES-1:0]                lk_words,
  input  logic [SLOT_BITS-1:0]              lk_slot,
  output logic                              lk_credit,

  output logic                              rt_valid,
  output logic [SLOT_BITS-1:0]              rt_slot,
  output logic [RETURN_LANES-1:0]           rt_lane_valid,
  output logic [2*RETURN_LANES-1:0]         rt_lane_num,
  output logic [RETURN_LANES*WORD_BITS-1:0] rt_data,
  input  logic                              rt_credit,

  output logic                              ms_valid,
  output logic [MSHR_ID_BITS-1:0]           ms_entry,
  output logic [SLICE_LINE_BITS-1:0]        ms_line,
  input  logic                              ms_credit,

  input  logic                              fl_valid,
  input  logic [MSHR_ID_BITS-1:0]           fl_entry,
  input  logic [LINE_DATA_BITS-1:0]         fl_data,
  output logic                              fl_credit,

  input  logic                              ctl_invalidate,
  output logic                              ctl_idle,
  input  logic                              ctl_bist_start,
  output logic                              ctl_bist_done,
  output logic [SLICE_MACROS-1:0]           ctl_bist_fail,
  output logic                              ctl_fill_error
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // control port registers
  logic invalidate;
  logic bist_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      invalidate <= ctl_invalidate;
      bist_start <= ctl_bist_start;
    end
  end

  // lookup and replay queues, cycles 2 and 3
  logic                       replay;
  logic                       retry_event;
  logic                       issue_valid;
  logic                       issue_replay;
  logic [SLICE_LINE_BITS-1:0] replay_head_line;
  logic [SLICE_LINE_BITS-1:0] lookup_head_line;
  logic [SET_BITS-1:0]        replay_head_set;
  logic [SET_BITS-1:0]        lookup_head_set;
  logic [(1 << SET_BITS)-1:0] replay_set_lines;
  logic [(1 << SET_BITS)-1:0] lookup_set_lines;
  logic [(1 << SET_BITS)-1:0] issue_set_lines;
  logic [9:0]                 issue_first_beat;
  logic [9:0]                 issue_second_beat;
  logic [SLICE_LINE_BITS-1:0] issue_line;
  logic [LANES-1:0]           issue_lanes;
  logic [2*LANES-1:0]         issue_words;
  logic [SLOT_BITS-1:0]       issue_slot;
  logic                       lookups_empty;

  logic                       compare_valid;
  logic [SLICE_LINE_BITS-1:0] compare_line;
  logic [SLOT_BITS-1:0]       compare_slot;
  logic [LANES-1:0]           compare_lanes;
  logic [2*LANES-1:0]         compare_words;
  logic [9:0]                 compare_first_beat;
  logic [9:0]                 compare_second_beat;

  tc_lookup_queue u_lookup_queue (
    .clk(clk),
    .rst_n(rst_n),
    .lk_valid(lk_valid),
    .lk_line(lk_line),
    .lk_lanes(lk_lanes),
    .lk_words(lk_words),
    .lk_slot(lk_slot),
    .lk_credit(lk_credit),
    .replay_push(replay),
    .replay_line(compare_line),
    .replay_lanes(compare_lanes),
    .replay_words(compare_words),
    .replay_slot(compare_slot),
    .retry_event(retry_event),
    .issue_valid(issue_valid),
    .issue_replay(issue_replay),
    .replay_head_line(replay_head_line),
    .lookup_head_line(lookup_head_line),
    .replay_head_set(replay_head_set),
    .lookup_head_set(lookup_head_set),
    .replay_set_lines(replay_set_lines),
    .lookup_set_lines(lookup_set_lines),
    .issue_set_lines(issue_set_lines),
    .issue_line(issue_line),
    .issue_lanes(issue_lanes),
    .issue_words(issue_words),
    .issue_slot(issue_slot),
    .issue_first_beat(issue_first_beat),
    .issue_second_beat(issue_second_beat),
    .empty(lookups_empty)
  );

  // tag arrays
  logic                 bist_active;
  logic                 tag_read_enable;
  logic [SET_BITS-1:0]  tag_read_address;
  logic [1:0][63:0]     tag_read_data;
  logic [1:0]           tag_write_enable;
  logic [SET_BITS-1:0]  tag_write_address;
  logic [63:0]          tag_write_data;
  logic [63:0]          tag_write_mask;
  logic                 bist_tag_read;
  logic                 bist_tag_write;
  logic [SET_BITS-1:0]  bist_tag_address;
  logic [63:0]          bist_tag_data;

  tc_tag_ram u_tag0 (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(tag_read_enable),
    .read_address(tag_read_address),
    .read_data(tag_read_data[0]),
    .write_enable(tag_write_enable[0]),
    .write_address(tag_write_address),
    .write_data(tag_write_data),
    .write_mask(tag_write_mask),
    .bist_select(bist_active),
    .bist_read(bist_tag_read),
    .bist_write(bist_tag_write),
    .bist_address(bist_tag_address),
    .bist_write_data(bist_tag_data)
  );

  tc_tag_ram u_tag1 (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(tag_read_enable),
    .read_address(tag_read_address),
    .read_data(tag_read_data[1]),
    .write_enable(tag_write_enable[1]),
    .write_address(tag_write_address),
    .write_data(tag_write_data),
    .write_mask(tag_write_mask),
    .bist_select(bist_active),
    .bist_read(bist_tag_read),
    .bist_write(bist_tag_write),
    .bist_address(bist_tag_address),
    .bist_write_data(bist_tag_data)
  );

  // tag pipeline, cycles 3 and 4
  logic [WAYS-1:0]            hit_ways;
  logic [1:0]                 hit_way;
  logic                       clear_all;
  logic                       bist_finish;
  logic                       reserve;
  logic [WAYS-1:0]            pointer_ways;
  logic [1:0]                 held_way;
  logic                       fill_validate;
  logic [7:0]                 fill_row;
  logic [SET_BITS-1:0]        victim_set;
  logic [(1 << SET_BITS)-1:0] victim_set_lines;
  logic [WAYS-1:0]            victim_set_valid;
  logic                       tag_write;
  logic [TAG_BITS-1:0]        tag_write_tag;

  assign clear_all = invalidate || bist_finish;

  tc_tag_pipe u_tag_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .issue_valid(issue_valid),
    .issue_line(issue_line),
    .issue_lanes(issue_lanes),
    .issue_words(issue_words),
    .issue_slot(issue_slot),
    .issue_first_beat(issue_first_beat),
    .issue_second_beat(issue_second_beat),
    .issue_set_lines(issue_set_lines),
    .tag_read_enable(tag_read_enable),
    .tag_read_address(tag_read_address),
    .tag_read_data(tag_read_data),
    .tag_write_enable(tag_write_enable),
    .tag_write_address(tag_write_address),
    .tag_write_data(tag_write_data),
    .tag_write_mask(tag_write_mask),
    .compare_valid(compare_valid),
    .compare_line(compare_line),
    .compare_slot(compare_slot),
    .compare_lanes(compare_lanes),
    .compare_words(compare_words),
    .compare_first_beat(compare_first_beat),
    .compare_second_beat(compare_second_beat),
    .hit_ways(hit_ways),
    .hit_way(hit_way),
    .clear_all(clear_all),
    .reserve(reserve),
    .pointer_ways(pointer_ways),
    .validate(fill_validate),
    .validate_row(fill_row),
    .victim_set_lines(victim_set_lines),
    .victim_set_valid(victim_set_valid),
    .tag_write(tag_write),
    .tag_write_row(fill_row),
    .tag_write_tag(tag_write_tag)
  );

  // miss table, cycle 4
  logic [WAYS-1:0]            set_full;
  logic                       read_queue_full;
  logic                       hit_accept;
  logic [WAYS-1:0]            accept_ways;
  logic                       join_fill;
  logic [SET_BITS-1:0]        arriving_set;
  logic [7:0]                 arriving_set_upper;
  logic [7:0]                 arriving_set_lower;
  logic [MSHR_ID_BITS-1:0]    fill_entry;
  logic                       fill_waiting;
  logic [SLICE_LINE_BITS-1:0] fill_line;
  logic                       fill_accept;
  logic [3:0]                 fill_waiters;
  logic                       release_valid;
  logic [$clog2(MSHR_ENTRIES)-1:0] release_entry;
  logic                       waiter_valid;
  logic [7:0]                 waiter_row;
  logic [SLOT_BITS-1:0]       waiter_slot;
  logic [9:0]                 waiter_first_beat;
  logic [9:0]                 waiter_second_beat;
  logic                       waiter_take;
  logic                       entry_freed;
  logic                       waiter_freed;
  logic                       misses_empty;

  tc_miss_table u_miss_table (
    .clk(clk),
    .rst_n(rst_n),
    .issue_valid(issue_valid),
    .issue_replay(issue_replay),
    .replay_head_line(replay_head_line),
    .lookup_head_line(lookup_head_line),
    .compare_valid(compare_valid),
    .compare_line(compare_line),
    .compare_slot(compare_slot),
    .compare_lanes(compare_lanes),
    .compare_first_beat(compare_first_beat),
    .compare_second_beat(compare_second_beat),
    .hit_ways(hit_ways),
    .set_full(set_full),
    .read_queue_full(read_queue_full),
    .hit_accept(hit_accept),
    .accept_ways(accept_ways),
    .replay(replay),
    .join_fill(join_fill),
    .ms_valid(ms_valid),
    .ms_entry(ms_entry),
    .ms_line(ms_line),
    .ms_credit(ms_credit),
    .arriving_entry(fl_entry),
    .arriving_set(arriving_set),
    .arriving_set_upper(arriving_set_upper),
    .arriving_set_lower(arriving_set_lower),
    .fill_entry(fill_entry),
    .fill_waiting(fill_waiting),
    .fill_line(fill_line),
    .fill_accept(fill_accept),
    .fill_validate(fill_validate),
    .fill_row(fill_row),
    .fill_waiters(fill_waiters),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .waiter_valid(waiter_valid),
    .waiter_row(waiter_row),
    .waiter_slot(waiter_slot),
    .waiter_first_beat(waiter_first_beat),
    .waiter_second_beat(waiter_second_beat),
    .waiter_take(waiter_take),
    .entry_freed(entry_freed),
    .waiter_freed(waiter_freed),
    .empty(misses_empty)
  );

  // line counters
  logic [7:0] hit_row;
  logic       decrement;
  logic [7:0] decrement_row;
  logic       victim_zero;
  logic       bank_write;

  assign hit_row = {compare_line[SET_BITS-1:0], hit_way};

  tc_line_counters u_line_counters (
    .clk(clk),
    .rst_n(rst_n),
    .issue_valid(issue_valid),
    .issue_replay(issue_replay),
    .replay_head_set(replay_head_set),
    .lookup_head_set(lookup_head_set),
    .replay_set_lines(replay_set_lines),
    .lookup_set_lines(lookup_set_lines),
    .compare_valid(compare_valid),
    .compare_set(compare_line[SET_BITS-1:0]),
    .set_full(set_full),
    .hit_increments(accept_ways),
    .join_increment(join_fill),
    .join_row(fill_row),
    .decrement(decrement),
    .decrement_row(decrement_row),
    .load(fill_validate),
    .load_row(fill_row),
    .load_value(fill_waiters),
    .test_set_lines(victim_set_lines),
    .test_set(victim_set),
    .victim_way(held_way),
    .victim_row(fill_row),
    .victim_zero(victim_zero),
    .fill_write(bank_write)
  );

  // fill register and bank arbitration
  logic                      read_queue_freed;
  logic                      next_read;
  logic                      next_write;
  logic [7:0]                next_row;
  logic [SLOT_BITS-1:0]      next_slot;
  logic [9:0]                next_beat;
  logic                      next_last;
  logic [LINE_DATA_BITS-1:0] fill_data;
  logic                      fills_empty;

  tc_fill_arbiter u_fill_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .fl_valid(fl_valid),
    .fl_entry(fl_entry),
    .fl_data(fl_data),
    .fl_credit(fl_credit),
    .fill_error(ctl_fill_error),
    .fill_data(fill_data),
    .arriving_set(arriving_set),
    .arriving_set_upper(arriving_set_upper),
    .arriving_set_lower(arriving_set_lower),
    .fill_entry(fill_entry),
    .fill_waiting(fill_waiting),
    .fill_line(fill_line),
    .fill_accept(fill_accept),
    .fill_validate(fill_validate),
    .fill_row(fill_row),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .victim_set_lines(victim_set_lines),
    .victim_set(victim_set),
    .victim_set_valid(victim_set_valid),
    .reserve(reserve),
    .pointer_ways(pointer_ways),
    .tag_write(tag_write),
    .tag_write_tag(tag_write_tag),
    .held_way(held_way),
    .victim_zero(victim_zero),
    .compare_valid(compare_valid),
    .hit_accept(hit_accept),
    .hit_row(hit_row),
    .compare_slot(compare_slot),
    .compare_first_beat(compare_first_beat),
    .compare_second_beat(compare_second_beat),
    .read_queue_full(read_queue_full),
    .read_queue_freed(read_queue_freed),
    .waiter_valid(waiter_valid),
    .waiter_row(waiter_row),
    .waiter_slot(waiter_slot),
    .waiter_first_beat(waiter_first_beat),
    .waiter_second_beat(waiter_second_beat),
    .waiter_take(waiter_take),
    .rt_credit(rt_credit),
    .next_read(next_read),
    .next_write(next_write),
    .next_row(next_row),
    .next_slot(next_slot),
    .next_beat(next_beat),
    .next_last(next_last),
    .empty(fills_empty)
  );

  assign retry_event = entry_freed || waiter_freed || read_queue_freed || decrement;

  // data banks and return register, cycles 5 and 6
  logic [LANES-1:0]                bank_enable;
  logic [7:0]                      bank_address;
  logic [LANES-1:0][WORD_BITS-1:0] bank_write_data;
  logic [LANES-1:0][WORD_BITS-1:0] bank_read_data;
  logic                            bist_second_pair;
  logic [LANES-1:0]                bist_bank_read;
  logic [LANES-1:0]                bist_bank_write;
  logic [7:0]                      bist_bank_address;
  logic [WORD_BITS-1:0]            bist_bank_data;
  logic                            returns_empty;

  tc_data_path u_data_path (
    .clk(clk),
    .rst_n(rst_n),
    .next_read(next_read),
    .next_write(next_write),
    .next_row(next_row),
    .next_slot(next_slot),
    .next_beat(next_beat),
    .next_last(next_last),
    .fill_data(fill_data),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .bank_read_data(bank_read_data),
    .bist_active(bist_active),
    .bist_second_pair(bist_second_pair),
    .rt_valid(rt_valid),
    .rt_slot(rt_slot),
    .rt_lane_valid(rt_lane_valid),
    .rt_lane_num(rt_lane_num),
    .rt_data(rt_data),
    .decrement(decrement),
    .decrement_row(decrement_row),
    .empty(returns_empty)
  );

  tc_data_ram u_bank0 (
    .clk(clk),
    .test_mode(test_mode),
    .enable(bank_enable[0]),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[0]),
    .bist_select(bist_active),
    .bist_read(bist_bank_read[0]),
    .bist_write(bist_bank_write[0]),
    .bist_address(bist_bank_address),
    .bist_write_data(bist_bank_data)
  );

  tc_data_ram u_bank1 (
    .clk(clk),
    .test_mode(test_mode),
    .enable(bank_enable[1]),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[1]),
    .bist_select(bist_active),
    .bist_read(bist_bank_read[1]),
    .bist_write(bist_bank_write[1]),
    .bist_address(bist_bank_address),
    .bist_write_data(bist_bank_data)
  );

  tc_data_ram u_bank2 (
    .clk(clk),
    .test_mode(test_mode),
    .enable(bank_enable[2]),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data[2]),
    .read_data(bank_read_data[2]),
    .bist_select(bist_active),
    .bist_read(bist_bank_read[2]),
    .bist_write(bist_bank_write[2]),
    .bist_address(bist_bank_address),
    .bist_write_data(bist_bank_data)
  );

  tc_data_ram u_bank3 (
    .clk(clk),
    .test_mode(test_mode),
    .enable(bank_enable[3]),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data[3]),
    .read_data(bank_read_data[3]),
    .bist_select(bist_active),
    .bist_read(bist_bank_read[3]),
    .bist_write(bist_bank_write[3]),
    .bist_address(bist_bank_address),
    .bist_write_data(bist_bank_data)
  );

  // memory bist
  tc_slice_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .active(bist_active),
    .second_pair(bist_second_pair),
    .finish(bist_finish),
    .done(ctl_bist_done),
    .fail(ctl_bist_fail),
    .bank_read(bist_bank_read),
    .bank_write(bist_bank_write),
    .bank_address(bist_bank_address),
    .bank_write_data(bist_bank_data),
    .return_data(rt_data),
    .tag_read(bist_tag_read),
    .tag_write(bist_tag_write),
    .tag_address(bist_tag_address),
    .tag_write_data(bist_tag_data),
    .tag_read_data(tag_read_data)
  );

  // idle flag
  // it also falls for a lookup or fill arriving at the port, so it is never high
  // with a transfer on its way in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_idle <= 1'b0;
    end else begin
      ctl_idle <= lookups_empty && !compare_valid && misses_empty && fills_empty && returns_empty
                  && !bist_active && !bist_start && !invalidate && !lk_valid && !fl_valid;
    end
  end

  // checks
`ifndef SYNTHESIS
  // the state is random until the first reset, so the checks start after rst_n is first seen low
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A BIST starts only once every slice is idle, so no entry waits while it runs: no lookup
  // issues, no fill is taken as an entry's fill, and the banks see no functional read or write.
  // A fill may still arrive; it names no waiting entry and is dropped (Interface, L2).
  no_function_during_bist: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !bist_active || !issue_valid && !fill_accept && !next_read && !next_write);
`endif

endmodule
