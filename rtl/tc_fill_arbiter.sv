module tc_fill_arbiter
  import tc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       fl_valid,
  input  logic [MSHR_ID_BITS-1:0]    fl_entry,
  input  logic [LINE_DATA_BITS-1:0]  fl_data,
  output logic                       fl_credit,
  output logic                       fill_error,
  output logic [LINE_DATA_BITS-1:0]  fill_data,
  input  logic [SET_BITS-1:0]        arriving_set,
  input  logic [7:0]                 arriving_set_upper,
  input  logic [7:0]                 arriving_set_lower,

  output logic [MSHR_ID_BITS-1:0]    fill_entry,
  input  logic                       fill_waiting,
  input  logic [SLICE_LINE_BITS-1:0] fill_line,
  output logic                       fill_accept,
  output logic                       fill_validate,
  output logic [7:0]                 fill_row,
  output logic                       release_valid,
  output logic [$clog2(MSHR_ENTRIES)-1:0] release_entry,

  output logic [(1 << SET_BITS)-1:0] victim_set_lines,
  output logic [SET_BITS-1:0]        victim_set,
  input  logic [WAYS-1:0]            victim_set_valid,
  output logic                       reserve,
  output logic [WAYS-1:0]            pointer_ways,
  output logic                       tag_write,
  output logic [TAG_BITS-1:0]        tag_write_tag,
  output logic [1:0]                 held_way,
  input  logic                       victim_zero,

  input  logic                       compare_valid,
  input  logic                       hit_accept,
  input  logic [7:0]                 hit_row,
  input  logic [SLOT_BITS-1:0]       compare_slot,
  input  logic [9:0]                 compare_first_beat,
  input  logic [9:0]                 compare_second_beat,
  output logic                       read_queue_full,
  output logic                       read_queue_freed,

  input  logic                       waiter_valid,
  input  logic [7:0]                 waiter_row,
  input  logic [SLOT_BITS-1:0]       waiter_slot,
  input  logic [9:0]                 waiter_first_beat,
  input  logic [9:0]                 waiter_second_beat,
  output logic                       waiter_take,

  input  logic                       rt_credit,

  output logic                       next_read,
  output logic                       next_write,
  output logic [7:0]                 next_row,
  output logic [SLOT_BITS-1:0]       next_slot,
  output logic [9:0]                 next_beat,
  output logic                       next_last,

  output logic                       empty
);

  localparam int READ_BITS = 8 + SLOT_BITS + 20;
  localparam int QUEUE_COUNT_BITS = $clog2(READ_QUEUE_ENTRIES + 1);
  localparam int CREDIT_BITS = $clog2(RETURN_CREDITS + 1);
  localparam int SETS = 1 << SET_BITS;

  typedef enum logic [2:0] {
    FILL_EMPTY,
    FILL_ARRIVED,
    FILL_WAITING,
    FILL_WRITING,
    FILL_TAGGING,
    FILL_SETTING
  } fill_state_t;

  fill_state_t fill_state;

  // fill register, loaded straight from the port
  // the entry's set is read in the port cycle, so the victim choice in F starts from a flop
  logic [SET_BITS-1:0] fill_set;
  logic [7:0]          fill_set_upper;
  logic [7:0]          fill_set_lower;
  logic [SETS-1:0]     fill_set_lines;

  always_ff @(posedge clk) begin
    if (fl_valid) begin
      fill_entry <= fl_entry;
      fill_data <= fl_data;
      fill_set <= arriving_set;
      fill_set_upper <= arriving_set_upper;
      fill_set_lower <= arriving_set_lower;
    end
  end

  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      fill_set_lines[set] = fill_set_upper[set / 8] && fill_set_lower[set % 8];
    end
  end

  // victim: lowest invalid way, else the set's round-robin way
  // The valid bit is cleared only when every way is valid, so the reserve needs the
  // round-robin way alone and never waits on the choice. The pointer advances one
  // cycle later, which no fill can see, because only one fill is held.
  logic [1:0] round_robin [SETS];
  logic [1:0] pointer;
  logic [1:0] victim_way;
  logic       victim_invalid;
  logic       advance;
  logic [1:0] advanced_pointer;

  assign victim_set = fill_set;
  assign victim_set_lines = fill_set_lines;

  always_comb begin
    pointer = '0;
    for (int set = 0; set < SETS; set++) begin
      pointer = pointer | (fill_set_lines[set] ? round_robin[set] : 2'd0);
    end
  end

  always_comb begin
    pointer_ways = '0;
    pointer_ways[pointer] = 1'b1;
    victim_way = pointer;
    victim_invalid = 1'b0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!victim_set_valid[way]) begin
        victim_way = 2'(way);
        victim_invalid = 1'b1;
      end
    end
  end

  assign fill_accept = (fill_state == FILL_ARRIVED) && fill_waiting;
  assign reserve = fill_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= fill_accept && !victim_invalid;
    end
  end

  always_ff @(posedge clk) begin
    advanced_pointer <= pointer + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < SETS; set++) begin
        round_robin[set] <= 2'd0;
      end
    end else if (advance) begin
      for (int set = 0; set < SETS; set++) begin
        if (fill_set_lines[set]) begin
          round_robin[set] <= advanced_pointer;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      fill_row <= {victim_set, victim_way};
      tag_write_tag <= fill_line[SLICE_LINE_BITS-1:SET_BITS];
    end
  end

  // the victim's way is held apart from the row for the counter test alone; it loads
  // in F whether or not the fill is accepted, so it stays a flop of its own
  always_ff @(posedge clk) begin
    if (fill_state == FILL_ARRIVED) begin
      held_way <= victim_way;
    end
  end

  // bank arbitration for the next cycle
  // the second beat goes first, then a fill whose victim counter reads zero, then
  // waiter reads and the read queue in turn
  logic                        second_pending;
  logic [7:0]                  second_row;
  logic [SLOT_BITS-1:0]        second_slot;
  logic [9:0]                  second_beat;
  logic [CREDIT_BITS-1:0]      credits;
  logic [CREDIT_BITS-1:0]      credit_base;
  logic                        credit_returned;
  logic                        waiter_turn;
  logic                        queue_push;
  logic                        queue_pop;
  logic [READ_BITS-1:0]        queue_head;
  logic [QUEUE_COUNT_BITS-1:0] queue_count;
  logic [7:0]                  head_row;
  logic [SLOT_BITS-1:0]        head_slot;
  logic [9:0]                  head_first_beat;
  logic [9:0]                  head_second_beat;

  logic                 fill_ready;
  logic                 reads_open;
  logic                 queue_present;
  logic                 choose_waiter;
  logic                 choose_head;
  logic [7:0]           read_row;
  logic [SLOT_BITS-1:0] read_slot;
  logic [9:0]           read_first_beat;
  logic [9:0]           read_second_beat;
  logic                 two_beats;
  logic                 credit_ok;
  logic                 read_open;
  logic                 direct_open;
  logic                 grant_fill;
  logic                 grant_waiter;
  logic                 grant_head;
  logic                 grant_direct;
  logic                 grant_read;

  assign {head_row, head_slot, head_first_beat, head_second_beat} = queue_head;

  // every choice is made from flops except the direct read, which the hit of this
  // cycle's compare only gates at the end
  assign fill_ready = (fill_state == FILL_WAITING) && victim_zero;
  assign reads_open = !second_pending && !fill_ready;
  assign queue_present = (queue_count != '0) || compare_valid;
  assign choose_waiter = waiter_valid && (waiter_turn || !queue_present);
  assign choose_head = !choose_waiter && (queue_count != '0);

  always_comb begin
    if (choose_waiter) begin
      read_row = waiter_row;
      read_slot = waiter_slot;
      read_first_beat = waiter_first_beat;
      read_second_beat = waiter_second_beat;
    end else if (choose_head) begin
      read_row = head_row;
      read_slot = head_slot;
      read_first_beat = head_first_beat;
      read_second_beat = head_second_beat;
    end else begin
      read_row = hit_row;
      read_slot = compare_slot;
      read_first_beat = compare_first_beat;
      read_second_beat = compare_second_beat;
    end
  end

  assign two_beats = read_second_beat[0];
  assign credit_ok = two_beats ? (credit_base >= CREDIT_BITS'(2)) : (credit_base != '0);
  assign read_open = reads_open && credit_ok;
  assign direct_open = read_open && !choose_waiter && (queue_count == '0);
  assign grant_fill = !second_pending && fill_ready;
  assign grant_waiter = read_open && choose_waiter;
  assign grant_head = read_open && choose_head;
  assign grant_direct = direct_open && hit_accept;
  assign grant_read = grant_waiter || grant_head || grant_direct;

  assign waiter_take = grant_waiter;
  assign queue_pop = grant_head;
  assign queue_push = hit_accept && !direct_open;
  assign read_queue_full = queue_count == QUEUE_COUNT_BITS'(READ_QUEUE_ENTRIES);
  assign read_queue_freed = queue_pop;

  tc_queue #(
    .WIDTH(READ_BITS),
    .DEPTH(READ_QUEUE_ENTRIES)
  ) u_read_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(queue_push),
    .push_data({hit_row, compare_slot, compare_first_beat, compare_second_beat}),
    .pop(queue_pop),
    .head(queue_head),
    .count(queue_count),
    .next_count(),
    .next_head()
  );

  always_comb begin
    next_write = grant_fill;
    next_read = second_pending || grant_waiter || grant_head || grant_direct;
    if (second_pending) begin
      next_row = second_row;
      next_slot = second_slot;
      next_beat = second_beat;
      next_last = 1'b1;
    end else if (fill_ready) begin
      next_row = fill_row;
      next_slot = read_slot;
      next_beat = read_first_beat;
      next_last = 1'b1;
    end else begin
      next_row = read_row;
      next_slot = read_slot;
      next_beat = read_first_beat;
      next_last = !read_second_beat[0];
    end
  end

  // credit count, with the three outcomes prepared ahead of the grant
  assign credit_base = credits + (credit_returned ? CREDIT_BITS'(1) : CREDIT_BITS'(0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      waiter_turn <= 1'b0;
      credit_returned <= 1'b0;
      credits <= CREDIT_BITS'(RETURN_CREDITS);
    end else begin
      second_pending <= grant_read && two_beats;
      // a waiter passed over for any reason goes first next time
      if (grant_waiter) begin
        waiter_turn <= 1'b0;
      end else if (waiter_valid) begin
        waiter_turn <= 1'b1;
      end
      credit_returned <= rt_credit;
      if (!grant_read) begin
        credits <= credit_base;
      end else if (two_beats) begin
        credits <= credit_base - CREDIT_BITS'(2);
      end else begin
        credits <= credit_base - CREDIT_BITS'(1);
      end
    end
  end

  // the second beat is taken from the candidate read every cycle and used only after
  // a two-beat grant
  always_ff @(posedge clk) begin
    second_row <= read_row;
    second_slot <= read_slot;
    second_beat <= read_second_beat;
  end

  // fill sequence from F to T+2
  logic release_pending;

  assign tag_write = fill_state == FILL_TAGGING;
  assign fill_validate = fill_state == FILL_SETTING;
  assign release_valid = release_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= FILL_EMPTY;
      fl_credit <= 1'b0;
      fill_error <= 1'b0;
      release_pending <= 1'b0;
    end else begin
      fl_credit <= 1'b0;
      release_pending <= fill_validate;
      case (fill_state)
        FILL_EMPTY: begin
          if (fl_valid) begin
            fill_state <= FILL_ARRIVED;
          end
        end
        FILL_ARRIVED: begin
          if (fill_waiting) begin
            fill_state <= FILL_WAITING;
          end else begin
            fill_state <= FILL_EMPTY;
            fl_credit <= 1'b1;
            fill_error <= 1'b1;
          end
        end
        FILL_WAITING: begin
          if (grant_fill) begin
            fill_state <= FILL_WRITING;
          end
        end
        FILL_WRITING: begin
          fill_state <= FILL_TAGGING;
        end
        FILL_TAGGING: begin
          fill_state <= FILL_SETTING;
        end
        default: begin
          fill_state <= FILL_EMPTY;
          fl_credit <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fill_validate) begin
      release_entry <= fill_entry[$clog2(MSHR_ENTRIES)-1:0];
    end
  end

  assign empty = (fill_state == FILL_EMPTY) && !release_pending && (queue_count == '0) && !second_pending && !fl_credit;

  // checks
`ifndef SYNTHESIS
  // the state is random until the first reset, so the checks start after rst_n is first seen low
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  fill_only_with_credit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !fl_valid || fill_state == FILL_EMPTY);
  credits_in_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    credits <= CREDIT_BITS'(RETURN_CREDITS));
  one_grant: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $countones({second_pending, grant_fill, grant_waiter, grant_head, grant_direct}) <= 1);
`endif

endmodule
