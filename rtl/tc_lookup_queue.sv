module tc_lookup_queue
  import tc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       lk_valid,
  input  logic [SLICE_LINE_BITS-1:0] lk_line,
  input  logic [LANES-1:0]           lk_lanes,
  input  logic [2*LANES-1:0]         lk_words,
  input  logic [SLOT_BITS-1:0]       lk_slot,
  output logic                       lk_credit,

  input  logic                       replay_push,
  input  logic [SLICE_LINE_BITS-1:0] replay_line,
  input  logic [LANES-1:0]           replay_lanes,
  input  logic [2*LANES-1:0]         replay_words,
  input  logic [SLOT_BITS-1:0]       replay_slot,
  input  logic                       retry_event,

  output logic                       issue_valid,
  output logic                       issue_replay,
  output logic [SLICE_LINE_BITS-1:0] replay_head_line,
  output logic [SLICE_LINE_BITS-1:0] lookup_head_line,
  output logic [SET_BITS-1:0]        replay_head_set,
  output logic [SET_BITS-1:0]        lookup_head_set,
  output logic [(1 << SET_BITS)-1:0] replay_set_lines,
  output logic [(1 << SET_BITS)-1:0] lookup_set_lines,
  output logic [(1 << SET_BITS)-1:0] issue_set_lines,
  output logic [SLICE_LINE_BITS-1:0] issue_line,
  output logic [LANES-1:0]           issue_lanes,
  output logic [2*LANES-1:0]         issue_words,
  output logic [SLOT_BITS-1:0]       issue_slot,
  output logic [9:0]                 issue_first_beat,
  output logic [9:0]                 issue_second_beat,

  output logic                       empty
);

  localparam int LOOKUP_BITS = SLOT_BITS + 2 * LANES + LANES + SLICE_LINE_BITS;
  localparam int QUEUE_COUNT_BITS = $clog2(LOOKUP_CREDITS + 1);
  localparam int REPLAY_COUNT_BITS = $clog2(REPLAY_ENTRIES + 1);

  // port register
  logic                   port_valid;
  logic [LOOKUP_BITS-1:0] port_lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid) begin
      port_lookup <= {lk_slot, lk_words, lk_lanes, lk_line};
    end
  end

  // lookup queue and replay queue
  logic                         queue_push;
  logic                         queue_pop;
  logic [LOOKUP_BITS-1:0]       queue_head;
  logic [QUEUE_COUNT_BITS-1:0]  queue_count;
  logic [QUEUE_COUNT_BITS-1:0]  queue_next_count;
  logic [SET_BITS-1:0]          queue_next_set;
  logic                         replay_pop;
  logic [LOOKUP_BITS-1:0]       replay_head;
  logic [REPLAY_COUNT_BITS-1:0] replay_count;
  logic [REPLAY_COUNT_BITS-1:0] replay_next_count;
  logic [SET_BITS-1:0]          replay_next_set;

  tc_queue #(
    .WIDTH(LOOKUP_BITS),
    .DEPTH(LOOKUP_CREDITS),
    .PEEK_BITS(SET_BITS)
  ) u_lookup_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(queue_push),
    .push_data(port_lookup),
    .pop(queue_pop),
    .head(queue_head),
    .count(queue_count),
    .next_count(queue_next_count),
    .next_head(queue_next_set)
  );

  tc_queue #(
    .WIDTH(LOOKUP_BITS),
    .DEPTH(REPLAY_ENTRIES),
    .PEEK_BITS(SET_BITS)
  ) u_replay_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(replay_push),
    .push_data({replay_slot, replay_words, replay_lanes, replay_line}),
    .pop(replay_pop),
    .head(replay_head),
    .count(replay_count),
    .next_count(replay_next_count),
    .next_head(replay_next_set)
  );

  // issue rule
  // the replay queue keeps a free entry for every lookup in cycles 3 and 4, so
  // no lookup ever waits in cycle 4
  logic retry_pending;
  logic compare_busy;
  logic new_waiting;
  logic new_allowed;
  logic replay_allowed;
  logic issue_new;

  assign new_waiting = (queue_count != '0) || port_valid;
  assign new_allowed = new_waiting
                       && ({1'b0, replay_count} + {{REPLAY_COUNT_BITS{1'b0}}, compare_busy} < (REPLAY_COUNT_BITS + 1)'(REPLAY_ENTRIES));
  assign replay_allowed = (replay_count != '0)
                          && ({1'b0, replay_count} + {{REPLAY_COUNT_BITS{1'b0}}, compare_busy} <= (REPLAY_COUNT_BITS + 1)'(REPLAY_ENTRIES));
  assign replay_pop = replay_allowed && (retry_pending || !new_allowed);
  assign issue_new = new_allowed && !replay_pop;

  // a lookup in the port register bypasses the queue only when the queue is empty
  assign queue_pop = issue_new && (queue_count != '0);
  assign queue_push = port_valid && !(issue_new && (queue_count == '0));

  // a lookup in cycle 4, held here apart from the tag pipeline's copy so the issue rule
  // does not wait on that flop's fanout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_pending <= 1'b0;
      compare_busy <= 1'b0;
      lk_credit <= 1'b0;
    end else begin
      retry_pending <= retry_event || (retry_pending && !replay_pop);
      compare_busy <= issue_valid;
      lk_credit <= issue_new;
    end
  end

  // issued lookup, cycle 3
  logic [LOOKUP_BITS-1:0] lookup_head;
  logic [LOOKUP_BITS-1:0] issue_lookup;

  assign lookup_head = (queue_count != '0) ? queue_head : port_lookup;
  assign issue_lookup = replay_pop ? replay_head : lookup_head;
  assign replay_head_line = replay_head[SLICE_LINE_BITS-1:0];
  assign lookup_head_line = lookup_head[SLICE_LINE_BITS-1:0];

  assign issue_valid = replay_pop || issue_new;
  assign issue_replay = replay_pop;
  assign {issue_slot, issue_words, issue_lanes, issue_line} = issue_lookup;

  // issued set, one-hot, and beats
  // both heads are decoded and split, so the issue choice only selects
  logic [2*LANES-1:0] replay_head_words;
  logic [LANES-1:0]   replay_head_lanes;
  logic [2*LANES-1:0] lookup_head_words;
  logic [LANES-1:0]   lookup_head_lanes;
  logic [9:0]         replay_first_beat;
  logic [9:0]         replay_second_beat;
  logic [9:0]         lookup_first_beat;
  logic [9:0]         lookup_second_beat;

  assign {replay_head_words, replay_head_lanes} = replay_head[SLICE_LINE_BITS +: 3 * LANES];
  assign {lookup_head_words, lookup_head_lanes} = lookup_head[SLICE_LINE_BITS +: 3 * LANES];

  tc_beat_split u_replay_beat_split (
    .lanes(replay_head_lanes),
    .words(replay_head_words),
    .first_beat(replay_first_beat),
    .second_beat(replay_second_beat)
  );

  tc_beat_split u_lookup_beat_split (
    .lanes(lookup_head_lanes),
    .words(lookup_head_words),
    .first_beat(lookup_first_beat),
    .second_beat(lookup_second_beat)
  );

  assign issue_first_beat = replay_pop ? replay_first_beat : lookup_first_beat;
  assign issue_second_beat = replay_pop ? replay_second_beat : lookup_second_beat;

  // The heads' sets are also held in flops of their own, loaded with the sets that the
  // heads will show in the next cycle, so the decodes start from a flop.
  always_ff @(posedge clk) begin
    replay_head_set <= replay_next_set;
    lookup_head_set <= (queue_next_count != '0) ? queue_next_set
                       : (lk_valid ? lk_line[SET_BITS-1:0] : port_lookup[SET_BITS-1:0]);
  end

  always_comb begin
    replay_set_lines = '0;
    lookup_set_lines = '0;
    replay_set_lines[replay_head_set] = 1'b1;
    lookup_set_lines[lookup_head_set] = 1'b1;
  end

  assign issue_set_lines = replay_pop ? replay_set_lines : lookup_set_lines;

  assign empty = !port_valid && (queue_count == '0) && (replay_count == '0) && !lk_credit;

  // checks
`ifndef SYNTHESIS
  // the state is random until the first reset, so the checks start after rst_n is first seen low
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  replay_set_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    replay_count == '0 || replay_head_set == replay_head_line[SET_BITS-1:0]);
  lookup_set_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(queue_count != '0 || port_valid) || lookup_head_set == lookup_head_line[SET_BITS-1:0]);
`endif

endmodule
