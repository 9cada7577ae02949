module tc_scoreboard
  import tc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       bist_active,

  output logic                       slot_available,
  output logic [SLOT_BITS-1:0]       slot_id,
  output logic                       wave_available,
  input  logic                       quad_offered,
  input  logic                       alloc_valid,
  input  logic                       alloc_first,
  input  logic                       alloc_last,
  input  logic [LANES-1:0]           alloc_lanes,
  input  logic [WAVE_TAG_BITS-1:0]   alloc_tag,
  input  logic [INFO_BITS-1:0]       alloc_info,

  input  logic [LANES-1:0]           event_valid,
  input  logic [LANES*SLOT_BITS-1:0] event_slot,

  output logic                       read_enable,
  output logic [SLOT_BITS-1:0]       read_address,
  input  logic                       read_allowed,

  output logic                       quad_valid,
  output logic [LANES-1:0]           quad_lanes,
  output logic [QUAD_BITS-1:0]       quad_number,
  output logic                       quad_last,
  output logic [WAVE_TAG_BITS-1:0]   quad_wave,
  output logic [INFO_BITS-1:0]       quad_info,

  input  logic                       port_empty,
  output logic                       slots_empty
);

  localparam int WAVE_BITS = 5;
  localparam int SOURCES = LANES + 1;
  localparam int SWEEP = LANES;

  // slot decoder, predecoded in two groups
  function automatic logic [SLOTS-1:0] decode_slot(input logic enable, input logic [SLOT_BITS-1:0] slot);
    logic [15:0] low;
    logic [7:0]  high;
    logic [SLOTS-1:0] result;
    low = 16'd1 << slot[3:0];
    high = enable ? 8'd1 << slot[6:4] : 8'd0;
    for (int i = 0; i < SLOTS; i++) begin
      result[i] = low[i % 16] & high[i / 16];
    end
    return result;
  endfunction

  function automatic logic [WAVE_ENTRIES-1:0] decode_wave(input logic [WAVE_BITS-1:0] wave);
    return WAVE_ENTRIES'(1) << wave;
  endfunction

  // slot table
  logic [SLOTS-1:0]     slot_free;
  logic [LANES-1:0]     pending [SLOTS];
  logic [LANES-1:0]     lanes [SLOTS];
  logic [WAVE_BITS-1:0] wave_of [SLOTS];
  logic [SLOTS-1:0]     last_of;
  logic [SLOT_BITS-1:0] next_of [SLOTS];

  // wave table
  logic [WAVE_ENTRIES-1:0] wave_free;
  logic [WAVE_ENTRIES-1:0] active;
  logic [WAVE_ENTRIES-1:0] closed;
  logic [WAVE_ENTRIES-1:0] done;
  logic [3:0]              count [WAVE_ENTRIES];
  logic [SLOT_BITS-1:0]    first_slot [WAVE_ENTRIES];
  logic [WAVE_TAG_BITS-1:0] tag [WAVE_ENTRIES];
  logic [INFO_BITS-1:0]    info [WAVE_ENTRIES];

  // slot and wave candidates
  logic                 slot_found;
  logic [SLOT_BITS-1:0] next_candidate;
  logic                 wave_found;
  logic [WAVE_BITS-1:0] wave_next;
  logic [WAVE_BITS-1:0] wave_id;
  logic [WAVE_BITS-1:0] current_alloc_wave;
  logic [SLOT_BITS-1:0] previous_slot;
  logic [SLOTS-1:0]     slot_mask;
  logic [WAVE_ENTRIES-1:0] wave_mask;

  // The candidate already offered is masked out, so the next one is ready whether or not this cycle takes it.
  always_comb begin
    slot_mask = '0;
    slot_mask[slot_id] = slot_available;
    wave_mask = '0;
    wave_mask[wave_id] = wave_available;
  end

  tc_first_set #(
    .WIDTH(SLOTS),
    .INDEX_BITS(SLOT_BITS)
  ) u_slot_candidate (
    .vector(slot_free & ~slot_mask),
    .found(slot_found),
    .index(next_candidate)
  );

  tc_first_set #(
    .WIDTH(WAVE_ENTRIES),
    .INDEX_BITS(WAVE_BITS)
  ) u_wave_candidate (
    .vector(wave_free & ~wave_mask),
    .found(wave_found),
    .index(wave_next)
  );

  // allocation stage
  logic                     stage_valid;
  logic                     stage_first;
  logic                     stage_last;
  logic [LANES-1:0]         stage_lanes;
  logic [SLOT_BITS-1:0]     stage_slot;
  logic [SLOT_BITS-1:0]     stage_previous;
  logic [WAVE_BITS-1:0]     stage_wave;
  logic [WAVE_TAG_BITS-1:0] stage_tag;
  logic [INFO_BITS-1:0]     stage_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_available <= 1'b0;
      wave_available <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      if (alloc_valid || !slot_available) begin
        slot_available <= slot_found;
        slot_id <= next_candidate;
      end
      if ((alloc_valid && alloc_first) || !wave_available) begin
        wave_available <= wave_found;
        wave_id <= wave_next;
      end
      stage_valid <= alloc_valid;
    end
  end

  // The stage registers load the offered quad every cycle one is offered, so quad_taken only reaches
  // stage_valid and the two allocation pointers, not a clock gate enable.
  logic stage_clock;

  tc_clock_gate u_stage_gate (
    .clk(clk),
    .enable(quad_offered),
    .test_mode(test_mode),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_first <= alloc_first;
    stage_last <= alloc_last;
    stage_lanes <= alloc_lanes;
    stage_slot <= slot_id;
    stage_previous <= previous_slot;
    stage_wave <= alloc_first ? wave_id : current_alloc_wave;
    stage_tag <= alloc_tag;
    stage_info <= alloc_info;
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      if (alloc_first) begin
        current_alloc_wave <= wave_id;
      end
      previous_slot <= slot_id;
    end
  end

  // lane writes
  logic [SLOTS-1:0]     written [LANES];
  logic [SLOTS-1:0]     slot_done;
  logic [LANES-1:0]     quad_done;
  logic [WAVE_BITS-1:0] event_wave [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      written[k] = decode_slot(event_valid[k], event_slot[SLOT_BITS*k +: SLOT_BITS]);
    end
    for (int i = 0; i < SLOTS; i++) begin
      logic [LANES-1:0] cleared;
      for (int k = 0; k < LANES; k++) begin
        cleared[k] = written[k][i];
      end
      slot_done[i] = (|(pending[i] & cleared)) & ((pending[i] & ~cleared) == '0);
    end
  end

  // A slot written on several lanes in one cycle is reported once, by its lowest lane.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic duplicate;
      logic finished;
      logic [WAVE_BITS-1:0] wave;
      duplicate = 1'b0;
      for (int m = 0; m < k; m++) begin
        duplicate = duplicate | (event_valid[m]
                                 & (event_slot[SLOT_BITS*m +: SLOT_BITS] == event_slot[SLOT_BITS*k +: SLOT_BITS]));
      end
      finished = 1'b0;
      wave = '0;
      for (int i = 0; i < SLOTS; i++) begin
        finished = finished | (written[k][i] & slot_done[i]);
        wave = wave | ({WAVE_BITS{written[k][i]}} & wave_of[i]);
      end
      quad_done[k] = finished & !duplicate;
      event_wave[k] = wave;
    end
  end

  // wave completion
  logic [2:0]              finished_quads [WAVE_ENTRIES];
  logic [WAVE_ENTRIES-1:0] complete_now;
  logic [WAVE_ENTRIES-1:0] ready;
  logic                    sweep_found;
  logic [WAVE_BITS-1:0]    sweep_wave;

  always_comb begin
    for (int w = 0; w < WAVE_ENTRIES; w++) begin
      finished_quads[w] = 3'd0;
      for (int k = 0; k < LANES; k++) begin
        finished_quads[w] = finished_quads[w] + 3'(quad_done[k] & (event_wave[k] == WAVE_BITS'(w)));
      end
      complete_now[w] = active[w] & closed[w] & !done[w] & (count[w] != 4'd0)
                        & (count[w] == {1'b0, finished_quads[w]});
      ready[w] = active[w] & closed[w] & !done[w] & (count[w] == 4'd0);
    end
  end

  // Waves closed by a quad without lanes, or whose count ran out before they closed, are caught a cycle later
  // by the sweep.
  tc_first_set #(
    .WIDTH(WAVE_ENTRIES),
    .INDEX_BITS(WAVE_BITS)
  ) u_sweep (
    .vector(ready),
    .found(sweep_found),
    .index(sweep_wave)
  );

  // completion sources: one per lane and the sweep
  logic [SOURCES-1:0]   source_valid;
  logic [WAVE_BITS-1:0] source_wave [SOURCES];
  logic [SLOT_BITS-1:0] source_first [SOURCES];

  // table reads use one-hot selects, which map to and-or trees
  logic [WAVE_ENTRIES-1:0] event_select [LANES];
  logic [SLOT_BITS-1:0]    event_first [LANES];
  logic [WAVE_ENTRIES-1:0] sweep_select;
  logic [SLOT_BITS-1:0]    sweep_first;

  always_comb begin
    sweep_select = decode_wave(sweep_wave);
    sweep_first = '0;
    for (int k = 0; k < LANES; k++) begin
      event_select[k] = decode_wave(event_wave[k]);
      event_first[k] = '0;
    end
    for (int w = 0; w < WAVE_ENTRIES; w++) begin
      for (int k = 0; k < LANES; k++) begin
        event_first[k] = event_first[k] | ({SLOT_BITS{event_select[k][w]}} & first_slot[w]);
      end
      sweep_first = sweep_first | ({SLOT_BITS{sweep_select[w]}} & first_slot[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        logic later;
        later = 1'b0;
        for (int m = k + 1; m < LANES; m++) begin
          later = later | (quad_done[m] & (event_wave[m] == event_wave[k]));
        end
        source_valid[k] <= quad_done[k] & !later & (|(complete_now & event_select[k]));
      end
      source_valid[SWEEP] <= sweep_found;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      source_wave[k] <= event_wave[k];
      source_first[k] <= event_first[k];
    end
    source_wave[SWEEP] <= sweep_wave;
    source_first[SWEEP] <= sweep_first;
  end

  // read engine
  logic                 staged;
  logic [SLOT_BITS-1:0] staged_slot;
  logic [WAVE_BITS-1:0] staged_wave;
  logic [QUAD_BITS-1:0] staged_quad;

  logic [WAVE_BITS-1:0] queue [WAVE_ENTRIES];
  logic [WAVE_BITS-1:0] queue_head;
  logic [WAVE_BITS-1:0] queue_tail;
  logic [WAVE_BITS:0]   queue_count;
  logic                 queue_empty;
  logic [WAVE_BITS-1:0] head_wave;

  logic                 pick_found;
  logic [2:0]           pick;
  logic                 issue;
  logic [SLOT_BITS-1:0] current_slot;
  logic [WAVE_BITS-1:0] current_wave;
  logic [QUAD_BITS-1:0] current_quad;
  logic                 current_last;
  logic [SLOTS-1:0]     current_select;
  logic [WAVE_ENTRIES-1:0] current_wave_select;
  logic [LANES-1:0]     current_lanes;
  logic [SLOT_BITS-1:0] current_next;
  logic [WAVE_TAG_BITS-1:0] current_tag;
  logic [INFO_BITS-1:0] current_info;
  logic                 refill;
  logic                 stage_from_queue;
  logic                 stage_from_source;
  logic                 consumed;
  logic [SOURCES-1:0]   push;

  tc_first_set #(
    .WIDTH(8),
    .INDEX_BITS(3)
  ) u_source_pick (
    .vector({3'b000, source_valid}),
    .found(pick_found),
    .index(pick)
  );

  assign queue_empty = queue_count == '0;
  logic [WAVE_ENTRIES-1:0] head_select;
  logic [WAVE_ENTRIES-1:0] head_wave_select;
  logic [SLOT_BITS-1:0]    head_first;

  always_comb begin
    head_select = decode_wave(queue_head);
    head_wave = '0;
    for (int q = 0; q < WAVE_ENTRIES; q++) begin
      head_wave = head_wave | ({WAVE_BITS{head_select[q]}} & queue[q]);
    end
    head_wave_select = decode_wave(head_wave);
    head_first = '0;
    for (int w = 0; w < WAVE_ENTRIES; w++) begin
      head_first = head_first | ({SLOT_BITS{head_wave_select[w]}} & first_slot[w]);
    end
  end

  // The read address comes from the staging register, or straight from a completion source when nothing is
  // staged or queued, which keeps the slot arrays' read pins close to flops.
  always_comb begin
    issue = read_allowed & !bist_active & (staged | (queue_empty & pick_found));
    current_slot = staged ? staged_slot : source_first[pick];
    current_wave = staged ? staged_wave : source_wave[pick];
    current_quad = staged ? staged_quad : '0;
    current_select = decode_slot(1'b1, current_slot);
    current_wave_select = decode_wave(current_wave);
    current_last = |(current_select & last_of);
    current_lanes = '0;
    current_next = '0;
    for (int i = 0; i < SLOTS; i++) begin
      current_lanes = current_lanes | ({LANES{current_select[i]}} & lanes[i]);
      current_next = current_next | ({SLOT_BITS{current_select[i]}} & next_of[i]);
    end
    current_tag = '0;
    current_info = '0;
    for (int w = 0; w < WAVE_ENTRIES; w++) begin
      current_tag = current_tag | ({WAVE_TAG_BITS{current_wave_select[w]}} & tag[w]);
      current_info = current_info | ({INFO_BITS{current_wave_select[w]}} & info[w]);
    end
    refill = (issue & current_last) | !staged;
    stage_from_queue = refill & !queue_empty;
    stage_from_source = refill & queue_empty & pick_found & !(issue & !staged);
    consumed = stage_from_source | (issue & !staged);
    push = source_valid;
    if (consumed) begin
      push[pick] = 1'b0;
    end
  end

  assign read_enable = issue;
  assign read_address = current_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
      quad_valid <= 1'b0;
    end else begin
      if (issue && !current_last) begin
        staged <= 1'b1;
      end else if (refill) begin
        staged <= stage_from_queue | stage_from_source;
      end
      quad_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && !current_last) begin
      staged_slot <= current_next;
      staged_wave <= current_wave;
      staged_quad <= current_quad + 3'd1;
    end else if (stage_from_queue) begin
      staged_slot <= head_first;
      staged_wave <= head_wave;
      staged_quad <= '0;
    end else if (stage_from_source) begin
      staged_slot <= source_first[pick];
      staged_wave <= source_wave[pick];
      staged_quad <= '0;
    end
    quad_lanes <= current_lanes;
    quad_number <= current_quad;
    quad_last <= current_last;
    quad_wave <= current_tag;
    quad_info <= current_info;
  end

  // return queue, in completion order
  logic [2:0] push_rank [SOURCES];
  logic [2:0] push_count;

  always_comb begin
    push_count = 3'd0;
    for (int m = 0; m < SOURCES; m++) begin
      push_rank[m] = push_count;
      push_count = push_count + 3'(push[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + WAVE_BITS'(stage_from_queue);
      queue_tail <= queue_tail + WAVE_BITS'(push_count);
      queue_count <= queue_count + (WAVE_BITS+1)'(push_count) - (WAVE_BITS+1)'(stage_from_queue);
    end
  end

  for (genvar q = 0; q < WAVE_ENTRIES; q++) begin : g_queue
    logic                 load;
    logic [WAVE_BITS-1:0] wave;
    logic                 entry_clock;
    logic [WAVE_BITS-1:0] entry;

    always_comb begin
      load = 1'b0;
      wave = '0;
      for (int m = 0; m < SOURCES; m++) begin
        logic source;
        source = push[m] & (queue_tail + WAVE_BITS'(push_rank[m]) == WAVE_BITS'(q));
        load = load | source;
        wave = wave | ({WAVE_BITS{source}} & source_wave[m]);
      end
    end

    tc_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_mode(test_mode),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= wave;
    end

    assign queue[q] = entry;
  end

  // slot table updates
  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] returned;
  logic [SLOTS-1:0] filled;
  logic [SLOTS-1:0] linked;

  assign taken = decode_slot(alloc_valid, slot_id);
  assign returned = {SLOTS{issue}} & current_select;
  assign filled = decode_slot(stage_valid, stage_slot);
  assign linked = decode_slot(stage_valid & !stage_first, stage_previous);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= '1;
    end else begin
      slot_free <= (slot_free & ~taken) | returned;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (filled[i]) begin
        pending[i] <= stage_lanes;
      end else begin
        for (int k = 0; k < LANES; k++) begin
          if (written[k][i]) begin
            pending[i][k] <= 1'b0;
          end
        end
      end
    end
  end

  // per-slot fields, clock gated by their writes
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic                 fill_clock;
    logic                 link_clock;
    logic [LANES-1:0]     slot_lanes;
    logic [WAVE_BITS-1:0] slot_wave;
    logic                 slot_last;
    logic [SLOT_BITS-1:0] linked_slot;

    tc_clock_gate u_fill_gate (
      .clk(clk),
      .enable(filled[i]),
      .test_mode(test_mode),
      .gated_clk(fill_clock)
    );

    tc_clock_gate u_link_gate (
      .clk(clk),
      .enable(linked[i]),
      .test_mode(test_mode),
      .gated_clk(link_clock)
    );

    always_ff @(posedge fill_clock) begin
      slot_lanes <= stage_lanes;
      slot_wave <= stage_wave;
      slot_last <= stage_last;
    end

    always_ff @(posedge link_clock) begin
      linked_slot <= stage_slot;
    end

    assign lanes[i] = slot_lanes;
    assign wave_of[i] = slot_wave;
    assign last_of[i] = slot_last;
    assign next_of[i] = linked_slot;
  end

  // wave table updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wave_free <= '1;
      active <= '0;
      closed <= '0;
      done <= '0;
      for (int w = 0; w < WAVE_ENTRIES; w++) begin
        count[w] <= 4'd0;
      end
    end else begin
      for (int w = 0; w < WAVE_ENTRIES; w++) begin
        logic opened;
        logic released;
        logic increment;
        opened = stage_valid & stage_first & (stage_wave == WAVE_BITS'(w));
        released = issue & current_last & current_wave_select[w];
        increment = stage_valid & (stage_wave == WAVE_BITS'(w)) & (stage_lanes != '0);
        if (alloc_valid && alloc_first && wave_id == WAVE_BITS'(w)) begin
          wave_free[w] <= 1'b0;
        end else if (released) begin
          wave_free[w] <= 1'b1;
        end
        if (opened) begin
          active[w] <= 1'b1;
        end else if (released) begin
          active[w] <= 1'b0;
        end
        if (stage_valid && stage_last && stage_wave == WAVE_BITS'(w)) begin
          closed[w] <= 1'b1;
        end else if (released) begin
          closed[w] <= 1'b0;
        end
        if (opened || released) begin
          done[w] <= 1'b0;
        end else if (complete_now[w] || (sweep_found && sweep_wave == WAVE_BITS'(w))) begin
          done[w] <= 1'b1;
        end
        count[w] <= count[w] + 4'(increment) - {1'b0, finished_quads[w]};
      end
    end
  end

  // per-wave fields, clock gated by the wave's first quad
  for (genvar w = 0; w < WAVE_ENTRIES; w++) begin : g_wave
    logic                     wave_clock;
    logic [SLOT_BITS-1:0]     wave_first;
    logic [WAVE_TAG_BITS-1:0] wave_tag;
    logic [INFO_BITS-1:0]     wave_info;

    tc_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid & stage_first & (stage_wave == WAVE_BITS'(w))),
      .test_mode(test_mode),
      .gated_clk(wave_clock)
    );

    always_ff @(posedge wave_clock) begin
      wave_first <= stage_slot;
      wave_tag <= stage_tag;
      wave_info <= stage_info;
    end

    assign first_slot[w] = wave_first;
    assign tag[w] = wave_tag;
    assign info[w] = wave_info;
  end

  // quiesce status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_empty <= 1'b0;
    end else begin
      slots_empty <= (&slot_free) & !staged & !issue & !quad_valid & queue_empty & !(|source_valid) & port_empty;
    end
  end

endmodule
