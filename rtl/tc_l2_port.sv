module tc_l2_port
  import tc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  input  logic [SLICES-1:0]                 ms_valid,
  input  logic [SLICES*MSHR_ID_BITS-1:0]    ms_entry,
  input  logic [SLICES*SLICE_LINE_BITS-1:0] ms_line,
  output logic [SLICES-1:0]                 ms_credit,

  output logic [SLICES-1:0]                 fl_valid,
  output logic [SLICES*MSHR_ID_BITS-1:0]    fl_entry,
  output logic [LINE_DATA_BITS-1:0]         fl_data,
  input  logic [SLICES-1:0]                 fl_credit,

  output logic                              l2_req_valid,
  output logic [L2_ID_BITS+LINE_BITS-1:0]   l2_req_data,
  input  logic                              l2_req_credit,
  input  logic                              l2_fill_valid,
  input  logic [L2_ID_BITS-1:0]             l2_fill_id,
  input  logic [LINE_DATA_BITS-1:0]         l2_fill_data,
  output logic                              l2_fill_credit,

  output logic                              fills_empty
);

  localparam int MISS_WIDTH = MSHR_ID_BITS + SLICE_LINE_BITS;
  localparam int FILL_ENTRIES = L2_FILL_CREDITS;

  // miss buffers, one two-entry fifo per slice
  logic [MISS_WIDTH-1:0] miss [SLICES][MISS_CREDITS];
  logic [SLICES-1:0]     miss_head;
  logic [1:0]            miss_count [SLICES];
  logic [SLICES-1:0]     miss_tail;
  logic [SLICES-1:0]     miss_request;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      miss_tail[s] = miss_head[s] ^ (miss_count[s] == 2'd1);
      miss_request[s] = miss_count[s] != 2'd0;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_miss
    for (genvar e = 0; e < MISS_CREDITS; e++) begin : g_entry
      logic                  entry_clock;
      logic [MISS_WIDTH-1:0] entry;

      tc_clock_gate u_gate (
        .clk(clk),
        .enable((miss_count[s] != 2'(MISS_CREDITS)) & (miss_tail[s] == 1'(e))),
        .test_mode(test_mode),
        .gated_clk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry <= {ms_entry[MSHR_ID_BITS*s +: MSHR_ID_BITS], ms_line[SLICE_LINE_BITS*s +: SLICE_LINE_BITS]};
      end

      assign miss[s][e] = entry;
    end
  end

  // round robin between slices, one request a cycle while an l2 request credit is held
  logic [3:0]        request_credits;
  logic              request_credit_return;
  logic [1:0]        last_slice;
  logic [SLICES-1:0] grant;
  logic [1:0]        granted_slice;
  logic              send;

  always_comb begin
    grant = '0;
    granted_slice = last_slice;
    for (int offset = SLICES; offset >= 1; offset--) begin
      logic [1:0] candidate;
      candidate = last_slice + 2'(offset);
      if (miss_request[candidate]) begin
        grant = '0;
        grant[candidate] = 1'b1;
        granted_slice = candidate;
      end
    end
    if (request_credits == 4'd0) begin
      grant = '0;
    end
    send = |grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_head <= '0;
      for (int s = 0; s < SLICES; s++) begin
        miss_count[s] <= 2'd0;
      end
      ms_credit <= '0;
      last_slice <= 2'(SLICES - 1);
      request_credits <= 4'(L2_REQUEST_CREDITS);
      request_credit_return <= 1'b0;
      l2_req_valid <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        miss_count[s] <= miss_count[s] + 2'(ms_valid[s]) - 2'(grant[s]);
      end
      miss_head <= miss_head ^ grant;
      ms_credit <= grant;
      if (send) begin
        last_slice <= granted_slice;
      end
      request_credits <= request_credits - 4'(send) + 4'(request_credit_return);
      request_credit_return <= l2_req_credit;
      l2_req_valid <= send;
    end
  end

  logic request_clock;

  tc_clock_gate u_request_gate (
    .clk(clk),
    .enable(send),
    .test_mode(test_mode),
    .gated_clk(request_clock)
  );

  logic [MISS_WIDTH-1:0] chosen;

  always_comb begin
    chosen = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < MISS_CREDITS; e++) begin
        chosen = chosen | ({MISS_WIDTH{grant[s] & (miss_head[s] == 1'(e))}} & miss[s][e]);
      end
    end
  end

  always_ff @(posedge request_clock) begin
    l2_req_data <= {granted_slice, chosen[MISS_WIDTH-1 -: MSHR_ID_BITS], chosen[SLICE_LINE_BITS-1:0], granted_slice};
  end

  // fill buffer, written straight from the l2 port into a free entry
  logic [FILL_ENTRIES-1:0]   fill_valid;
  logic [SLICE_BITS-1:0]     fill_slice [FILL_ENTRIES];
  logic [MSHR_ID_BITS-1:0]   fill_entry [FILL_ENTRIES];
  logic [LINE_DATA_BITS-1:0] fill_data [FILL_ENTRIES];
  logic [FILL_ENTRIES-1:0]   fill_older [FILL_ENTRIES];
  logic                      target_found;
  logic [1:0]                target;

  tc_first_set #(
    .WIDTH(FILL_ENTRIES),
    .INDEX_BITS(2)
  ) u_free_entry (
    .vector(~fill_valid),
    .found(target_found),
    .index(target)
  );

  for (genvar i = 0; i < FILL_ENTRIES; i++) begin : g_fill
    logic                      entry_clock;
    logic [SLICE_BITS-1:0]     entry_slice;
    logic [MSHR_ID_BITS-1:0]   entry_mshr;
    logic [LINE_DATA_BITS-1:0] entry_data;

    tc_clock_gate u_gate (
      .clk(clk),
      .enable(target_found & (target == 2'(i))),
      .test_mode(test_mode),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_slice <= l2_fill_id[L2_ID_BITS-1 -: SLICE_BITS];
      entry_mshr <= l2_fill_id[MSHR_ID_BITS-1:0];
      entry_data <= l2_fill_data;
    end

    assign fill_slice[i] = entry_slice;
    assign fill_entry[i] = entry_mshr;
    assign fill_data[i] = entry_data;
  end

  // dispatch to the oldest fill whose slice holds its fill credit
  // The fill to send is chosen a cycle ahead and held one-hot in send_fill, from the buffer and credits as they
  // will stand after this cycle's send. The fill bus multiplexer and fl_valid then start from that register, so
  // the wires to the center region and to the far slices get most of a cycle. A fill that arrives in this cycle
  // is not yet a candidate, which costs a fill one cycle on its way to the slice.
  logic [1:0]              fill_credits [SLICES];
  logic [SLICES-1:0]       fill_credit_return;
  logic [FILL_ENTRIES-1:0] send_fill;
  logic [FILL_ENTRIES-1:0] eligible;
  logic [FILL_ENTRIES-1:0] choice;
  logic [FILL_ENTRIES-1:0] arrive;
  logic [SLICES-1:0]       fl_valid_next;
  logic [1:0]              fill_credits_next [SLICES];

  always_comb begin
    fl_valid_next = '0;
    for (int i = 0; i < FILL_ENTRIES; i++) begin
      if (send_fill[i]) begin
        fl_valid_next[fill_slice[i]] = 1'b1;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      fill_credits_next[s] = fill_credits[s] - 2'(fl_valid_next[s]) + 2'(fill_credit_return[s]);
    end
    for (int i = 0; i < FILL_ENTRIES; i++) begin
      eligible[i] = fill_valid[i] & !send_fill[i] & (fill_credits_next[fill_slice[i]] != 2'd0);
      arrive[i] = l2_fill_valid & target_found & (target == 2'(i));
    end
    for (int i = 0; i < FILL_ENTRIES; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < FILL_ENTRIES; j++) begin
        beaten = beaten | (eligible[j] & fill_older[j][i]);
      end
      choice[i] = eligible[i] & !beaten;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
      send_fill <= '0;
      for (int i = 0; i < FILL_ENTRIES; i++) begin
        fill_older[i] <= '0;
      end
      for (int s = 0; s < SLICES; s++) begin
        fill_credits[s] <= 2'(FILL_CREDITS);
      end
      fill_credit_return <= '0;
      fl_valid <= '0;
      l2_fill_credit <= 1'b0;
      fills_empty <= 1'b0;
    end else begin
      fill_valid <= (fill_valid & ~send_fill) | arrive;
      send_fill <= choice;
      for (int i = 0; i < FILL_ENTRIES; i++) begin
        if (arrive[i]) begin
          fill_older[i] <= '0;
        end else begin
          for (int j = 0; j < FILL_ENTRIES; j++) begin
            if (arrive[j]) begin
              fill_older[i][j] <= 1'b1;
            end
          end
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        fill_credits[s] <= fill_credits_next[s];
      end
      fill_credit_return <= fl_credit;
      fl_valid <= fl_valid_next;
      l2_fill_credit <= |send_fill;
      // A fill arriving in this cycle shows in fills_empty a cycle later, which keeps l2_fill_valid off this flop.
      // The drain cannot miss a fill for a waiting entry, because the slice holds that entry and is not idle until
      // the fill is installed. A fill with an unknown id can pass the drain and reach a slice during a BIST, which
      // drops it.
      fills_empty <= 1'b1;
      if ((fill_valid & ~send_fill) != '0 || fl_valid_next != '0) begin
        fills_empty <= 1'b0;
      end
      for (int s = 0; s < SLICES; s++) begin
        if (fill_credits_next[s] != 2'(FILL_CREDITS)) begin
          fills_empty <= 1'b0;
        end
      end
    end
  end

  // register stage in the center region, shared by the four slices' fill ports
  logic [MSHR_ID_BITS-1:0]   sent_entry;
  logic [LINE_DATA_BITS-1:0] sent_line;
  logic                      fill_clock;

  always_comb begin
    sent_entry = '0;
    sent_line = '0;
    for (int i = 0; i < FILL_ENTRIES; i++) begin
      sent_entry = sent_entry | ({MSHR_ID_BITS{send_fill[i]}} & fill_entry[i]);
      sent_line = sent_line | ({LINE_DATA_BITS{send_fill[i]}} & fill_data[i]);
    end
  end

  tc_clock_gate u_fill_gate (
    .clk(clk),
    .enable(|send_fill),
    .test_mode(test_mode),
    .gated_clk(fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fl_data <= sent_line;
  end

  // Each slice has its own copy of the entry number, loaded only by its own fills, so that the copy can stand
  // near its slice. The slice's entry decode sits ahead of its fill register and leaves little of the cycle.
  for (genvar s = 0; s < SLICES; s++) begin : g_fill_entry
    logic entry_clock;

    tc_clock_gate u_gate (
      .clk(clk),
      .enable(fl_valid_next[s]),
      .test_mode(test_mode),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      fl_entry[MSHR_ID_BITS*s +: MSHR_ID_BITS] <= sent_entry;
    end
  end

endmodule
