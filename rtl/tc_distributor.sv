module tc_distributor
  import tc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic                                  bist_active,
  input  logic                                  hold_requests,

  input  logic                                  quad_valid,
  input  logic [LANES-1:0]                      quad_lane_valid,
  input  logic [LANES*LINE_BITS-1:0]            quad_line,
  input  logic [LANES*WORD_SEL_BITS-1:0]        quad_word,
  input  logic [WAVE_TAG_BITS-1:0]              quad_wave,
  input  logic [QUAD_BITS-1:0]                  quad_number,
  input  logic                                  quad_last,
  input  logic [INFO_BITS-1:0]                  quad_info,
  output logic                                  quad_moved,

  output logic                                  merged_valid,
  output logic [LANES-1:0]                      merged_lanes,
  output logic [WAVE_TAG_BITS-1:0]              merged_wave,
  output logic                                  merged_first,
  output logic                                  merged_last,
  output logic [INFO_BITS-1:0]                  merged_info,
  output logic                                  quad_taken,

  input  logic                                  slot_available,
  input  logic [SLOT_BITS-1:0]                  slot_id,
  input  logic                                  wave_available,

  output logic [SLICES-1:0]                     lk_valid,
  output logic [SLICES*SLICE_LINE_BITS-1:0]     lk_line,
  output logic [SLICES*LANES-1:0]               lk_lanes,
  output logic [SLICES*LANES*WORD_SEL_BITS-1:0] lk_words,
  output logic [SLICES*SLOT_BITS-1:0]           lk_slot,
  input  logic [SLICES-1:0]                     lk_credit,

  output logic                                  lookups_empty
);

  localparam int FIFO_DEPTH = 4;
  localparam int LINE_WIDTH = SLICE_LINE_BITS + LANES;
  localparam int LOOKUP_WIDTH = LINE_WIDTH + LANES*WORD_SEL_BITS + SLOT_BITS;
  localparam int CREDIT_BITS = $clog2(LOOKUP_CREDITS + 1);

  // line merge
  logic [LINE_BITS-1:0]    line [LANES];
  logic [LANES-1:0]        same [LANES];
  logic [LANES-1:0]        leader;
  logic [LANES-1:0]        served [LANES];
  logic [SLICE_BITS-1:0]   target [LANES];
  logic [1:0]              rank [LANES];
  logic [LINE_WIDTH-1:0]   lookup [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_line
    assign line[i] = quad_line[LINE_BITS*i +: LINE_BITS];
    assign target[i] = line[i][SLICE_BITS-1:0];
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      same[i][i] = quad_lane_valid[i];
      for (int k = i + 1; k < LANES; k++) begin
        same[i][k] = quad_lane_valid[i] & quad_lane_valid[k] & (line[i] == line[k]);
        same[k][i] = same[i][k];
      end
    end
  end

  // a lane leads its line when no lower lane has the same line
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [LANES-1:0] lower;
      lower = '0;
      for (int j = 0; j < i; j++) begin
        lower[j] = 1'b1;
      end
      leader[i] = quad_lane_valid[i] & !(|(same[i] & lower));
      served[i] = same[i] & ~lower;
    end
  end

  // order of each line among the lines that go to its slice
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      rank[i] = 2'd0;
      for (int j = 0; j < i; j++) begin
        rank[i] = rank[i] + 2'(leader[j] & (target[j] == target[i]));
      end
      lookup[i] = {line[i][LINE_BITS-1:SLICE_BITS], served[i]};
    end
  end

  // slice steering
  logic [LANES-1:0] steer [SLICES];
  logic [2:0]       steer_count [SLICES];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      steer_count[s] = 3'd0;
      for (int i = 0; i < LANES; i++) begin
        steer[s][i] = leader[i] & (target[i] == SLICE_BITS'(s));
        steer_count[s] = steer_count[s] + 3'(steer[s][i]);
      end
    end
  end

  // merge register
  // The quad at the request port's head moves here with its merge and steering results, so the issue stage
  // below starts from flops. An invalidate holds the quad here as it does in the request port.
  logic [LINE_WIDTH-1:0]          merged_lookup [LANES];
  logic [1:0]                     merged_rank [LANES];
  logic [LANES-1:0]               hit [SLICES];
  logic [2:0]                     needed [SLICES];
  logic [LANES*WORD_SEL_BITS-1:0] merged_word;
  logic                           merge_clock;

  assign quad_moved = quad_valid & (!merged_valid | quad_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else if (!merged_valid || quad_taken) begin
      merged_valid <= quad_valid;
    end
  end

  tc_clock_gate u_merge_gate (
    .clk(clk),
    .enable(quad_moved),
    .test_mode(test_mode),
    .gated_clk(merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    merged_word <= quad_word;
    merged_lanes <= quad_lane_valid;
    merged_wave <= quad_wave;
    merged_first <= quad_number == '0;
    merged_last <= quad_last;
    merged_info <= quad_info;
    for (int i = 0; i < LANES; i++) begin
      merged_lookup[i] <= lookup[i];
      merged_rank[i] <= rank[i];
    end
    for (int s = 0; s < SLICES; s++) begin
      hit[s] <= steer[s];
      needed[s] <= steer_count[s];
    end
  end

  // issue fifo state
  logic [LOOKUP_WIDTH-1:0] fifo [SLICES][FIFO_DEPTH];
  logic [1:0]              head [SLICES];
  logic [1:0]              tail [SLICES];
  logic [2:0]              count [SLICES];
  logic [CREDIT_BITS-1:0]  credit [SLICES];
  logic [SLICES-1:0]       credit_return;
  logic [SLICES-1:0]       pop;
  logic [SLICES-1:0]       bypass;
  logic [SLICES-1:0]       room;

  // A slice's room counts the entry that launches this cycle, and the launch register itself when the fifo is
  // empty, so a quad whose lines all go to one slice is still taken in one cycle. A credit returned in this
  // cycle can be spent at once.
  logic [SLICES-1:0] credit_held;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_held[s] = (credit[s] != '0) | credit_return[s];
      pop[s] = credit_held[s] & (count[s] != 3'd0);
      bypass[s] = credit_held[s] & (count[s] == 3'd0);
      room[s] = ({1'b0, needed[s]} + {1'b0, count[s]}) <= (4'd4 + 4'(credit_held[s]));
    end
  end

  // quad acceptance
  assign quad_taken = merged_valid & !hold_requests & !bist_active & slot_available & (!merged_first | wave_available)
                      & (&room);

  // fifo writes
  // Free entries are written with the candidate lookups whether or not the quad is taken; only the pointers
  // follow quad_taken.
  logic                    fill [SLICES][FIFO_DEPTH];
  logic [LINE_WIDTH-1:0]   fill_data [SLICES][FIFO_DEPTH];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < FIFO_DEPTH; p++) begin
        logic [1:0] offset;
        logic [1:0] position;
        logic [2:0] wanted_rank;
        logic       writable;
        logic       supplied;
        offset = 2'(p) - tail[s];
        position = 2'(p) - head[s];
        wanted_rank = {1'b0, offset} + 3'(bypass[s]);
        writable = ({1'b0, position} >= count[s]) | (pop[s] & (head[s] == 2'(p)));
        supplied = 1'b0;
        fill_data[s][p] = '0;
        for (int i = 0; i < LANES; i++) begin
          logic source;
          source = hit[s][i] & ({1'b0, merged_rank[i]} == wanted_rank);
          supplied = supplied | source;
          fill_data[s][p] = fill_data[s][p] | ({LINE_WIDTH{source}} & merged_lookup[i]);
        end
        fill[s][p] = writable & supplied;
      end
    end
  end

  // pointers, credits and launch registers
  logic [LOOKUP_WIDTH-1:0] launch [SLICES];
  logic [2:0]              written [SLICES];
  logic [SLICES-1:0]       launch_next;
  logic [2:0]              count_next [SLICES];
  logic [CREDIT_BITS-1:0]  credit_next [SLICES];
  logic [LINE_WIDTH-1:0]   first_lookup [SLICES];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      written[s] = 3'd0;
      if (quad_taken) begin
        written[s] = needed[s] - 3'(bypass[s] & (needed[s] != 3'd0));
      end
      launch_next[s] = pop[s] | (bypass[s] & quad_taken & (needed[s] != 3'd0));
      count_next[s] = count[s] - 3'(pop[s]) + written[s];
      credit_next[s] = credit[s] - CREDIT_BITS'(launch_next[s]) + CREDIT_BITS'(credit_return[s]);
      first_lookup[s] = '0;
      for (int i = 0; i < LANES; i++) begin
        first_lookup[s] = first_lookup[s] | ({LINE_WIDTH{hit[s][i] & (merged_rank[i] == 2'd0)}} & merged_lookup[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        head[s] <= 2'd0;
        tail[s] <= 2'd0;
        count[s] <= 3'd0;
        credit[s] <= CREDIT_BITS'(LOOKUP_CREDITS);
      end
      credit_return <= '0;
      lk_valid <= '0;
      lookups_empty <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        head[s] <= head[s] + 2'(pop[s]);
        tail[s] <= tail[s] + written[s][1:0];
        count[s] <= count_next[s];
        credit[s] <= credit_next[s];
      end
      credit_return <= lk_credit;
      lk_valid <= launch_next;
      // Empty only once every credit is back, so a lookup still in a slice's queue keeps the drain waiting. A quad
      // in the merge register counts too, except while an invalidate holds it there.
      lookups_empty <= !(quad_moved | (merged_valid & !quad_taken)) | hold_requests;
      for (int s = 0; s < SLICES; s++) begin
        if (count_next[s] != 3'd0 || credit_next[s] != CREDIT_BITS'(LOOKUP_CREDITS)) begin
          lookups_empty <= 1'b0;
        end
      end
    end
  end

  // fifo entries and launch registers, clock gated by their loads
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    for (genvar p = 0; p < FIFO_DEPTH; p++) begin : g_entry
      logic                    entry_clock;
      logic [LOOKUP_WIDTH-1:0] entry;

      tc_clock_gate u_gate (
        .clk(clk),
        .enable(fill[s][p]),
        .test_mode(test_mode),
        .gated_clk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry <= {fill_data[s][p], merged_word, slot_id};
      end

      assign fifo[s][p] = entry;
    end

    logic                    launch_clock;
    logic [LOOKUP_WIDTH-1:0] launch_data;
    logic [LOOKUP_WIDTH-1:0] launch_entry;

    tc_clock_gate u_launch_gate (
      .clk(clk),
      .enable(pop[s] | (bypass[s] & (needed[s] != 3'd0))),
      .test_mode(test_mode),
      .gated_clk(launch_clock)
    );

    // the oldest fifo entry, or the quad's first lookup for this slice when the fifo is empty
    always_comb begin
      launch_data = {LOOKUP_WIDTH{!pop[s]}} & {first_lookup[s], merged_word, slot_id};
      for (int p = 0; p < FIFO_DEPTH; p++) begin
        launch_data = launch_data | ({LOOKUP_WIDTH{pop[s] & (head[s] == 2'(p))}} & fifo[s][p]);
      end
    end

    always_ff @(posedge launch_clock) begin
      launch_entry <= launch_data;
    end

    assign launch[s] = launch_entry;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_link
    assign {lk_line[SLICE_LINE_BITS*s +: SLICE_LINE_BITS], lk_lanes[LANES*s +: LANES],
            lk_words[LANES*WORD_SEL_BITS*s +: LANES*WORD_SEL_BITS], lk_slot[SLOT_BITS*s +: SLOT_BITS]} = launch[s];
  end

endmodule
