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

  output logic [MSHR_ID_BITS-1:0]    fill_entry,
  input  logic                       fill_waiting,
  input  logic [SLICE_LINE_BITS-1:0] fill_line,
  output logic                       fill_accept,
  output logic                       fill_validate,
  output logic [7:0]                 fill_row,
  output logic                       release_valid,
  output logic [$clog2(MSHR_ENTRIES)-1:0] release_entry,

  output logic [SET_BITS-1:0]        victim_set,
  input  logic [WAYS-1:0]            victim_set_valid,
  output logic                       reserve,
  output logic [7:0]                 reserve_row,
  output logic                       tag_write,
  output logic [TAG_BITS-1:0]        tag_write_tag,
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
  always_ff @(posedge clk) begin
    if (fl_valid) begin
      fill_entry <= fl_entry;
      fill_data <= fl_data;
    end
  end

  // victim: lowest invalid way, else the set's round-robin way
  logic [1:0] round_robin [SETS];
  logic [1:0] victim_way;
  logic       victim_invalid;

  assign victim_set = fill_line[SET_BITS-1:0];

  always_comb begin
    victim_way = round_robin[victim_set];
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
  assign reserve_row = {victim_set, victim_way};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < SETS; set++) begin
        round_robin[set] <= 2'd0;
      end
    end else if (fill_accept && !victim_invalid) begin
      round_robin[victim_set] <= victim_way + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      fill_row <= reserve_row;
      tag_write_tag <= fill_line[SLICE_LINE_BITS-1:SET_BITS];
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

  logic fill_ready;
  logic reads_open;
  logic queue_present;
  logic choose_waiter;
  logic two_beats;
  logic credit_ok;
  logic grant_fill;
  logic grant_waiter;
  logic grant_head;
  logic grant_direct;
  logic grant_read;

  assign {head_row, head_slot, head_first_beat, head_second_beat} = queue_head;

  assign fill_ready = (fill_state == FILL_WAITING) && victim_zero;
  assign reads_open = !second_pending && !fill_ready;
  assign queue_present = (queue_count != '0) || compare_valid;
  assign choose_waiter = waiter_valid && (waiter_turn || !queue_present);

  always_comb begin
    if (choose_waiter) begin
      two_beats = waiter_second_beat[0];
    end else if (queue_count != '0) begin
      two_beats = head_second_beat[0];
    end else begin
      two_beats = compare_second_beat[0];
    end
  end

  assign credit_ok = two_beats ? (credits >= CREDIT_BITS'(2)) : (credits != '0);
  assign grant_fill = !second_pending && fill_ready;
  assign grant_waiter = reads_open && choose_waiter && credit_ok;
  assign grant_head = reads_open && !choose_waiter && (queue_count != '0) && credit_ok;
  assign grant_direct = reads_open && !choose_waiter && (queue_count == '0) && hit_accept && credit_ok;
  assign grant_read = grant_waiter || grant_head || grant_direct;

  assign waiter_take = grant_waiter;
  assign queue_pop = grant_head;
  assign queue_push = hit_accept && !grant_direct;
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
    .count(queue_count)
  );

  always_comb begin
    next_read = 1'b0;
    next_write = 1'b0;
    next_row = hit_row;
    next_slot = compare_slot;
    next_beat = compare_first_beat;
    next_last = !compare_second_beat[0];
    if (second_pending) begin
      next_read = 1'b1;
      next_row = second_row;
      next_slot = second_slot;
      next_beat = second_beat;
      next_last = 1'b1;
    end else if (grant_fill) begin
      next_write = 1'b1;
      next_row = fill_row;
    end else if (grant_waiter) begin
      next_read = 1'b1;
      next_row = waiter_row;
      next_slot = waiter_slot;
      next_beat = waiter_first_beat;
      next_last = !waiter_second_beat[0];
    end else if (grant_head) begin
      next_read = 1'b1;
      next_row = head_row;
      next_slot = head_slot;
      next_beat = head_first_beat;
      next_last = !head_second_beat[0];
    end else if (grant_direct) begin
      next_read = 1'b1;
    end
  end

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
      credits <= credits
                 - (grant_read ? (two_beats ? CREDIT_BITS'(2) : CREDIT_BITS'(1)) : CREDIT_BITS'(0))
                 + (credit_returned ? CREDIT_BITS'(1) : CREDIT_BITS'(0));
    end
  end

  always_ff @(posedge clk) begin
    if (grant_waiter) begin
      second_row <= waiter_row;
      second_slot <= waiter_slot;
      second_beat <= waiter_second_beat;
    end else if (grant_head) begin
      second_row <= head_row;
      second_slot <= head_slot;
      second_beat <= head_second_beat;
    end else if (grant_direct) begin
      second_row <= hit_row;
      second_slot <= compare_slot;
      second_beat <= compare_second_beat;
    end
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
  fill_only_with_credit: assert property (@(posedge clk) disable iff (!rst_n)
    !fl_valid || fill_state == FILL_EMPTY);
  credits_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    credits <= CREDIT_BITS'(RETURN_CREDITS));
  one_grant: assert property (@(posedge clk) disable iff (!rst_n)
    $countones({second_pending, grant_fill, grant_waiter, grant_head, grant_direct}) <= 1);

endmodule
