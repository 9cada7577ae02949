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

  output logic                       quad_valid,
  output logic [LANES-1:0]           quad_lanes,
  output logic [QUAD_BITS-1:0]       quad_number,
  output logic                       quad_last,
  output logic [WAVE_TAG_BITS-1:0]   quad_wave,
  output logic [INFO_BITS-1:0]       quad_info,

  input  logic                       port_free,
  input  logic                       port_empty,
  output logic                       slots_empty
);

  localparam int WAVE_BITS = $clog2(WAVE_ENTRIES);
  localparam int SOURCES = LANES;
  localparam int OPEN_BITS = $clog2(QUADS_PER_WAVE * LANES + 1);
  localparam int QUEUE_BITS = $clog2(WAVE_ENTRIES);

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

  function automatic logic [WAVE_ENTRIES-1:0] decode_wave(input logic enable, input logic [WAVE_BITS-1:0] wave);
    return enable ? WAVE_ENTRIES'(1) << wave : '0;
  endfunction

  // slot table
  logic [SLOTS-1:0]     slot_free;
  logic [LANES-1:0]     lanes [SLOTS];
  logic [WAVE_BITS-1:0] wave_of [SLOTS];
  logic [SLOT_BITS-1:0] next_of [SLOTS];
  logic [SLOTS-1:0]     next_last_of;

  // wave table
  // open counts the lanes of the wave's quads that are still to be written
  logic [WAVE_ENTRIES-1:0] wave_free;
  logic [WAVE_ENTRIES-1:0] active;
  logic [WAVE_ENTRIES-1:0] closed;
  logic [WAVE_ENTRIES-1:0] done;
  logic [OPEN_BITS-1:0]    open [WAVE_ENTRIES];
  logic [SLOT_BITS-1:0]    first_slot [WAVE_ENTRIES];
  logic [WAVE_ENTRIES-1:0] single;
  logic [WAVE_TAG_BITS-1:0] tag [WAVE_ENTRIES];
  logic [INFO_BITS-1:0]    info [WAVE_ENTRIES];

  // slot and wave candidates
  logic                    slot_found;
  logic [SLOT_BITS-1:0]    next_candidate;
  logic                    wave_found;
  logic [WAVE_BITS-1:0]    wave_next;
  logic [WAVE_BITS-1:0]    wave_id;
  logic [WAVE_BITS-1:0]    current_alloc_wave;
  logic [SLOT_BITS-1:0]    previous_slot;

  // A slot or wave entry leaves its free set when it is offered, so the next candidate is ready whether or not
  // this cycle takes the offered one, and an offer that is not taken simply stays.
  logic                    slot_offer;
  logic                    wave_offer;

  tc_first_set #(
    .WIDTH(SLOTS),
    .INDEX_BITS(SLOT_BITS)
  ) u_slot_candidate (
    .vector(slot_free),
    .found(slot_found),
    .index(next_candidate)
  );

  tc_first_set #(
    .WIDTH(WAVE_ENTRIES),
    .INDEX_BITS(WAVE_BITS)
  ) u_wave_candidate (
    .vector(wave_free),
    .found(wave_found),
    .index(wave_next)
  );

  assign slot_offer = (alloc_valid | !slot_available) & slot_found;
  assign wave_offer = ((alloc_valid & alloc_first) | !wave_available) & wave_found;

  // allocation stage
  logic                     stage_valid;
  logic                     stage_first;
  logic                     stage_last;
  logic [LANES-1:0]         stage_lanes;
  logic [SLOT_BITS-1:0]     stage_slot;
  logic [SLOT_BITS-1:0]     stage_previous;
  logic [WAVE_BITS-1:0]     stage_wave;
  logic [WAVE_ENTRIES-1:0]  stage_wave_select;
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
    stage_wave_select <= decode_wave(1'b1, alloc_first ? wave_id : current_alloc_wave);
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

  logic [WAVE_ENTRIES-1:0] stage_select;
  logic [2:0]              stage_count;

  // the wave is also kept decoded, because the wave table and the shared adder need it early
  assign stage_select = {WAVE_ENTRIES{stage_valid}} & stage_wave_select;
  assign stage_count = 3'($countones(stage_lanes));

  // lane writes
  // Each written lane is charged to its slot's wave. The wave is looked up in the cycle after the slot write
  // and registered, and the counts and completion use it one cycle later. A wave completes when its last quad
  // has been staged and the lanes charged in this cycle are all that it still had open.
  logic [LANES-1:0]        event_valid_held;
  logic [WAVE_BITS-1:0]    written_wave [LANES];
  logic [WAVE_BITS-1:0]    event_wave [LANES];
  logic [WAVE_ENTRIES-1:0] event_select [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid_held <= '0;
    end else begin
      event_valid_held <= event_valid;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [SLOTS-1:0] written;
      written = decode_slot(1'b1, event_slot[SLOT_BITS*k +: SLOT_BITS]);
      written_wave[k] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        written_wave[k] = written_wave[k] | ({WAVE_BITS{written[i]}} & wave_of[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    event_wave <= written_wave;
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      event_select[k] = decode_wave(event_valid_held[k], event_wave[k]);
    end
  end

  // wave completion
  logic [2:0]              finished [WAVE_ENTRIES];
  logic [WAVE_ENTRIES-1:0] complete_now;
  logic [WAVE_ENTRIES-1:0] ready;
  logic                    sweep_found;
  logic [WAVE_BITS-1:0]    sweep_wave;
  logic [WAVE_ENTRIES-1:0] sweep_select;

  always_comb begin
    for (int w = 0; w < WAVE_ENTRIES; w++) begin
      finished[w] = 3'd0;
      for (int k = 0; k < LANES; k++) begin
        finished[w] = finished[w] + 3'(event_select[k][w]);
      end
      complete_now[w] = active[w] & closed[w] & !done[w] & (finished[w] != 3'd0)
                        & (open[w] == OPEN_BITS'(finished[w]));
      ready[w] = active[w] & closed[w] & !done[w] & (open[w] == '0);
    end
  end

  // The staged quad's wave adds the quad's lanes through one shared adder, which reads the wave's count directly
  // and compares the written lanes' waves with the staged one, so it waits on nothing but the lane lookups.
  logic [OPEN_BITS-1:0] stage_open;

  always_comb begin
    logic [OPEN_BITS-1:0] selected;
    logic [2:0]           written_here;
    selected = '0;
    for (int w = 0; w < WAVE_ENTRIES; w++) begin
      selected = selected | ({OPEN_BITS{stage_select[w]}} & open[w]);
    end
    written_here = 3'd0;
    for (int k = 0; k < LANES; k++) begin
      written_here = written_here + 3'(event_valid_held[k] & (event_wave[k] == stage_wave));
    end
    stage_open = selected + OPEN_BITS'(stage_count) - OPEN_BITS'(written_here);
  end

  // Waves closed by a quad without lanes, or whose lanes were all written before they closed, are caught a cycle
  // later by the sweep, which takes the first source when lane 0 completes nothing.
  tc_first_set #(
    .WIDTH(WAVE_ENTRIES),
    .INDEX_BITS(WAVE_BITS)
  ) u_sweep (
    .vector(ready),
    .found(sweep_found),
    .index(sweep_wave)
  );

  // completion sources, one per lane
  // A wave completed on several lanes in one cycle is reported by its lowest lane. Each source also holds its
  // wave's first slot and whether that quad is the wave's last, so neither the pick nor the queue needs a
  // wave-table lookup.
  logic [SOURCES-1:0]   complete_lane;
  logic                 sweep_taken;
  logic [SOURCES-1:0]   source_valid;
  logic [WAVE_BITS-1:0] source_wave [SOURCES];
  logic [SLOT_BITS-1:0] source_first [SOURCES];
  logic [SOURCES-1:0]   source_last;
  logic [SLOT_BITS-1:0] event_first [LANES];
  logic [LANES-1:0]     event_last;
  logic [SLOT_BITS-1:0] sweep_first;
  logic                 sweep_last;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      event_first[k] = '0;
      event_last[k] = 1'b0;
      for (int w = 0; w < WAVE_ENTRIES; w++) begin
        event_first[k] = event_first[k] | ({SLOT_BITS{event_wave[k] == WAVE_BITS'(w)}} & first_slot[w]);
        event_last[k] = event_last[k] | ((event_wave[k] == WAVE_BITS'(w)) & single[w]);
      end
    end
    sweep_first = '0;
    sweep_last = 1'b0;
    for (int w = 0; w < WAVE_ENTRIES; w++) begin
      sweep_first = sweep_first | ({SLOT_BITS{sweep_wave == WAVE_BITS'(w)}} & first_slot[w]);
      sweep_last = sweep_last | ((sweep_wave == WAVE_BITS'(w)) & single[w]);
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic repeated;
      repeated = 1'b0;
      for (int m = 0; m < k; m++) begin
        repeated = repeated | (event_valid_held[m] & (event_wave[m] == event_wave[k]));
      end
      complete_lane[k] = !repeated & (|(complete_now & event_select[k]));
    end
    sweep_taken = sweep_found & !complete_lane[0];
    sweep_select = decode_wave(sweep_taken, sweep_wave);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= '0;
    end else begin
      source_valid <= complete_lane | {{(SOURCES-1){1'b0}}, sweep_taken};
    end
  end

  always_ff @(posedge clk) begin
    source_wave[0] <= complete_lane[0] ? event_wave[0] : sweep_wave;
    source_first[0] <= complete_lane[0] ? event_first[0] : sweep_first;
    source_last[0] <= complete_lane[0] ? event_last[0] : sweep_last;
    for (int k = 1; k < LANES; k++) begin
      source_wave[k] <= event_wave[k];
      source_first[k] <= event_first[k];
      source_last[k] <= event_last[k];
    end
  end

  // return queue, in completion order
  // An entry keeps the wave's first slot and last bit beside the wave, so staging from the head needs no
  // wave-table lookup.
  localparam int ENTRY_BITS = WAVE_BITS + SLOT_BITS + 1;

  logic [ENTRY_BITS-1:0] queue [WAVE_ENTRIES];
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  queue_empty;
  logic [WAVE_BITS-1:0]  head_wave;
  logic [SLOT_BITS-1:0]  head_first;
  logic                  head_last;

  assign queue_empty = queue_count == '0;

  always_comb begin
    logic [WAVE_ENTRIES-1:0] head_select;
    logic [ENTRY_BITS-1:0]   head_entry;
    head_select = decode_wave(1'b1, queue_head);
    head_entry = '0;
    for (int q = 0; q < WAVE_ENTRIES; q++) begin
      head_entry = head_entry | ({ENTRY_BITS{head_select[q]}} & queue[q]);
    end
    {head_wave, head_first, head_last} = head_entry;
  end

  // read engine
  // The read address comes from the staging register, or straight from a completion source when nothing is
  // staged or queued, which keeps the slot arrays' read pins close to flops. A read is issued whether or not the
  // return port will have room when its data arrives. Data that finds the port's skid entry full is dropped and
  // its slot is read again in the same cycle, ahead of the staged quad, so quads still leave in order and the
  // staging register is left as it was. A slot is freed only when the port takes its quad.
  logic                    staged;
  logic [SLOT_BITS-1:0]    staged_slot;
  logic                    staged_last;
  logic [WAVE_BITS-1:0]    staged_wave;
  logic [QUAD_BITS-1:0]    staged_quad;

  logic                    in_flight;
  logic [SLOT_BITS-1:0]    in_flight_slot;
  logic [WAVE_BITS-1:0]    in_flight_wave;
  logic                    accepted;
  logic                    dropped;

  logic [SOURCES-1:0]      pick;
  logic                    pick_found;
  logic                    issue;
  logic                    advance;
  logic [WAVE_BITS-1:0]    pick_wave;
  logic [SLOT_BITS-1:0]    pick_first;
  logic                    pick_last;
  logic [SLOT_BITS-1:0]    current_slot;
  logic [WAVE_BITS-1:0]    current_wave;
  logic [QUAD_BITS-1:0]    current_quad;
  logic [SLOTS-1:0]        current_select;
  logic                    current_last;
  logic [LANES-1:0]        current_lanes;
  logic [SLOT_BITS-1:0]    current_next;
  logic                    current_next_last;
  logic                    refill;
  logic                    stage_from_queue;
  logic                    stage_from_source;
  logic                    consumed;
  logic [SOURCES-1:0]      push;

  assign quad_valid = in_flight;
  assign accepted = in_flight & port_free;
  assign dropped = in_flight & !port_free;

  always_comb begin
    pick = '0;
    for (int m = SOURCES - 1; m >= 0; m--) begin
      if (source_valid[m]) begin
        pick = '0;
        pick[m] = 1'b1;
      end
    end
    pick_found = |source_valid;
    pick_wave = '0;
    pick_first = '0;
    pick_last = 1'b0;
    for (int m = 0; m < SOURCES; m++) begin
      pick_wave = pick_wave | ({WAVE_BITS{pick[m]}} & source_wave[m]);
      pick_first = pick_first | ({SLOT_BITS{pick[m]}} & source_first[m]);
      pick_last = pick_last | (pick[m] & source_last[m]);
    end

    issue = !bist_active & (dropped | staged | (queue_empty & pick_found));
    advance = issue & !dropped;
    current_slot = dropped ? in_flight_slot : staged ? staged_slot : pick_first;
    current_wave = dropped ? in_flight_wave : staged ? staged_wave : pick_wave;
    current_quad = dropped ? quad_number : staged ? staged_quad : '0;
    current_last = dropped ? quad_last : staged ? staged_last : pick_last;
    current_select = decode_slot(1'b1, current_slot);
    current_lanes = '0;
    current_next = '0;
    current_next_last = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      current_lanes = current_lanes | ({LANES{current_select[i]}} & lanes[i]);
      current_next = current_next | ({SLOT_BITS{current_select[i]}} & next_of[i]);
      current_next_last = current_next_last | (current_select[i] & next_last_of[i]);
    end

    // Refill, consumed and push start from flops alone, because the staged quad's last bit is held beside its
    // slot and the port's room is registered.
    refill = !staged | (advance & staged_last);
    stage_from_queue = refill & !queue_empty & !dropped;
    stage_from_source = refill & queue_empty & pick_found & !(advance & !staged) & !dropped;
    consumed = stage_from_source | (advance & !staged);
    push = source_valid & ~({SOURCES{consumed}} & pick);
  end

  assign read_enable = issue;
  assign read_address = current_slot;

  // the wave's tag and info join the quad when its data arrives
  always_comb begin
    logic [WAVE_ENTRIES-1:0] in_flight_select;
    in_flight_select = decode_wave(1'b1, in_flight_wave);
    quad_wave = '0;
    quad_info = '0;
    for (int w = 0; w < WAVE_ENTRIES; w++) begin
      quad_wave = quad_wave | ({WAVE_TAG_BITS{in_flight_select[w]}} & tag[w]);
      quad_info = quad_info | ({INFO_BITS{in_flight_select[w]}} & info[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      if (advance && !current_last) begin
        staged <= 1'b1;
      end else if (refill) begin
        staged <= stage_from_queue | stage_from_source;
      end
      in_flight <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && !current_last) begin
      staged_slot <= current_next;
      staged_last <= current_next_last;
      staged_wave <= current_wave;
      staged_quad <= current_quad + 3'd1;
    end else if (stage_from_queue) begin
      staged_slot <= head_first;
      staged_last <= head_last;
      staged_wave <= head_wave;
      staged_quad <= '0;
    end else if (stage_from_source) begin
      staged_slot <= pick_first;
      staged_last <= pick_last;
      staged_wave <= pick_wave;
      staged_quad <= '0;
    end
    in_flight_slot <= current_slot;
    in_flight_wave <= current_wave;
    quad_lanes <= current_lanes;
    quad_number <= current_quad;
    quad_last <= current_last;
  end

  // queue writes
  logic [2:0]            push_count;
  logic [QUEUE_BITS-1:0] push_position [SOURCES];

  always_comb begin
    push_count = 3'd0;
    for (int m = 0; m < SOURCES; m++) begin
      push_position[m] = queue_tail + QUEUE_BITS'(push_count);
      push_count = push_count + 3'(push[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + QUEUE_BITS'(stage_from_queue);
      queue_tail <= queue_tail + QUEUE_BITS'(push_count);
      queue_count <= queue_count + (QUEUE_BITS+1)'(push_count) - (QUEUE_BITS+1)'(stage_from_queue);
    end
  end

  // Queue entries load through an enable, not a clock gate. A gate's enable must settle a setup time before the
  // gated branch's clock, which the tree delivers well ahead of the flops.
  for (genvar q = 0; q < WAVE_ENTRIES; q++) begin : g_queue
    logic                  load;
    logic [ENTRY_BITS-1:0] pushed;
    logic [ENTRY_BITS-1:0] entry;

    always_comb begin
      load = 1'b0;
      pushed = '0;
      for (int m = 0; m < SOURCES; m++) begin
        logic source;
        source = push[m] & (push_position[m] == QUEUE_BITS'(q));
        load = load | source;
        pushed = pushed | ({ENTRY_BITS{source}} & {source_wave[m], source_first[m], source_last[m]});
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        entry <= pushed;
      end
    end

    assign queue[q] = entry;
  end

  // slot table updates
  logic [SLOTS-1:0] returned;
  logic [SLOTS-1:0] filled;
  logic [SLOTS-1:0] linked;

  assign returned = decode_slot(accepted, in_flight_slot);
  assign filled = decode_slot(stage_valid, stage_slot);
  assign linked = decode_slot(stage_valid & !stage_first, stage_previous);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= '1;
    end else begin
      slot_free <= (slot_free & ~decode_slot(slot_offer, next_candidate)) | returned;
    end
  end

  // per-slot fields, clock gated by their writes
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic                 fill_clock;
    logic                 link_clock;
    logic [LANES-1:0]     slot_lanes;
    logic [WAVE_BITS-1:0] slot_wave;
    logic [SLOT_BITS-1:0] linked_slot;
    logic                 linked_last;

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
    end

    // the link also keeps the next quad's last bit, so the read engine has it when it stages that quad
    always_ff @(posedge link_clock) begin
      linked_slot <= stage_slot;
      linked_last <= stage_last;
    end

    assign lanes[i] = slot_lanes;
    assign wave_of[i] = slot_wave;
    assign next_of[i] = linked_slot;
    assign next_last_of[i] = linked_last;
  end

  // wave table updates
  logic [WAVE_ENTRIES-1:0] released;
  logic [WAVE_ENTRIES-1:0] opened;

  assign released = decode_wave(accepted & quad_last, in_flight_wave);
  assign opened = stage_select & {WAVE_ENTRIES{stage_first}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wave_free <= '1;
      active <= '0;
      closed <= '0;
      done <= '0;
      for (int w = 0; w < WAVE_ENTRIES; w++) begin
        open[w] <= '0;
      end
    end else begin
      wave_free <= (wave_free & ~decode_wave(wave_offer, wave_next)) | released;
      active <= (active & ~released) | opened;
      closed <= (closed & ~released) | (stage_select & {WAVE_ENTRIES{stage_last}});
      done <= (done | complete_now | sweep_select) & ~opened & ~released;
      for (int w = 0; w < WAVE_ENTRIES; w++) begin
        open[w] <= stage_select[w] ? stage_open : open[w] - OPEN_BITS'(finished[w]);
      end
    end
  end

  // per-wave fields, clock gated by the wave's first quad
  for (genvar w = 0; w < WAVE_ENTRIES; w++) begin : g_wave
    logic                     wave_clock;
    logic [SLOT_BITS-1:0]     wave_first;
    logic                     wave_single;
    logic [WAVE_TAG_BITS-1:0] wave_tag;
    logic [INFO_BITS-1:0]     wave_info;

    tc_clock_gate u_gate (
      .clk(clk),
      .enable(opened[w]),
      .test_mode(test_mode),
      .gated_clk(wave_clock)
    );

    always_ff @(posedge wave_clock) begin
      wave_first <= stage_slot;
      wave_single <= stage_last;
      wave_tag <= stage_tag;
      wave_info <= stage_info;
    end

    assign first_slot[w] = wave_first;
    assign single[w] = wave_single;
    assign tag[w] = wave_tag;
    assign info[w] = wave_info;
  end

  // quiesce status
  // slots in use are counted from the stage, which keeps the distributor's decision off the counter
  logic [SLOT_BITS:0] slots_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_used <= '0;
      slots_empty <= 1'b0;
    end else begin
      slots_used <= slots_used + (SLOT_BITS+1)'(stage_valid) - (SLOT_BITS+1)'(accepted);
      slots_empty <= (slots_used == '0) & !stage_valid & !staged & !issue & !in_flight & queue_empty & !(|source_valid)
                     & port_empty;
    end
  end

endmodule
