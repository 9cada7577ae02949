module tc_return_xbar
  import tc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_mode,

  input  logic [SLICES-1:0]                       rt_valid,
  input  logic [SLICES*SLOT_BITS-1:0]             rt_slot,
  input  logic [SLICES*RETURN_LANES-1:0]          rt_lane_valid,
  input  logic [SLICES*RETURN_LANES*2-1:0]        rt_lane_num,
  input  logic [SLICES*RETURN_LANES*WORD_BITS-1:0] rt_data,
  output logic [SLICES-1:0]                       rt_credit,

  output logic [LANES-1:0]                        write_enable,
  output logic [LANES*SLOT_BITS-1:0]              write_address,
  output logic [LANES*WORD_BITS-1:0]              write_data,

  output logic [LANES-1:0]                        event_valid,
  output logic [LANES*SLOT_BITS-1:0]              event_slot
);

  localparam int ENTRIES = RETURN_CREDITS;
  localparam int ENTRY_BITS = 3;
  localparam logic [RETURN_LANES*LANES-1:0] POSITION_LANES = 8'b1110_0111;

  // return buffer: pending[s][e][j][k] is set while beat lane j of the entry still has to be written to quad lane k
  logic [LANES-1:0]     pending [SLICES][ENTRIES][RETURN_LANES];
  logic [SLOT_BITS-1:0] slot [SLICES][ENTRIES];
  logic [WORD_BITS-1:0] data [SLICES][ENTRIES][RETURN_LANES];
  logic [ENTRIES-1:0]   older [SLICES][ENTRIES];
  logic [1:0]           last_slice [LANES];
  logic [2:0]           credit_count [SLICES];

  logic [ENTRIES-1:0]   occupied [SLICES];
  logic [SLICES-1:0]    target_found;
  logic [ENTRY_BITS-1:0] target [SLICES];
  logic [LANES-1:0]     arrival [SLICES][RETURN_LANES];
  logic [SLICES-1:0]    empty_beat;

  // arrival into the first free entry
  for (genvar s = 0; s < SLICES; s++) begin : g_arrival
    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        occupied[s][e] = |{pending[s][e][0], pending[s][e][1]};
      end
    end

    tc_first_set #(
      .WIDTH(8),
      .INDEX_BITS(ENTRY_BITS)
    ) u_free_entry (
      .vector({2'b00, ~occupied[s]}),
      .found(target_found[s]),
      .index(target[s])
    );

    // Beat lanes are stored in order of quad lane, so quad lane 0 is only ever in position 0 and quad lane 3
    // only in position 1, which halves their write multiplexers.
    logic                 valid0;
    logic                 valid1;
    logic [1:0]           number0;
    logic [1:0]           number1;
    logic                 swap;

    assign valid0 = rt_valid[s] & rt_lane_valid[RETURN_LANES*s];
    assign valid1 = rt_valid[s] & rt_lane_valid[RETURN_LANES*s + 1];
    assign number0 = rt_lane_num[2*RETURN_LANES*s +: 2];
    assign number1 = rt_lane_num[2*RETURN_LANES*s + 2 +: 2];
    assign swap = valid0 ? (valid1 ? (number0 > number1) : (number0 == 2'd3)) : (valid1 & (number1 != 2'd3));
    assign empty_beat[s] = rt_valid[s] & !valid0 & !valid1;

    always_comb begin
      arrival[s][0] = '0;
      arrival[s][1] = '0;
      if (swap) begin
        arrival[s][0][number1] = valid1;
        arrival[s][1][number0] = valid0;
      end else begin
        arrival[s][0][number0] = valid0;
        arrival[s][1][number1] = valid1;
      end
    end

    // entry registers, clocked only while the entry is the free target
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic                 load;
      logic                 entry_clock;
      logic [SLOT_BITS-1:0] entry_slot;
      logic [WORD_BITS-1:0] entry_data [RETURN_LANES];

      assign load = target_found[s] & (target[s] == ENTRY_BITS'(e));

      tc_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_mode(test_mode),
        .gated_clk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_slot <= rt_slot[SLOT_BITS*s +: SLOT_BITS];
        if (swap) begin
          entry_data[0] <= rt_data[WORD_BITS*(RETURN_LANES*s + 1) +: WORD_BITS];
          entry_data[1] <= rt_data[WORD_BITS*(RETURN_LANES*s) +: WORD_BITS];
        end else begin
          entry_data[0] <= rt_data[WORD_BITS*(RETURN_LANES*s) +: WORD_BITS];
          entry_data[1] <= rt_data[WORD_BITS*(RETURN_LANES*s + 1) +: WORD_BITS];
        end
      end

      assign slot[s][e] = entry_slot;
      assign data[s][e][0] = entry_data[0];
      assign data[s][e][1] = entry_data[1];
    end
  end

  // lane arbitration: oldest entry of each slice, then round robin between slices
  logic [LANES-1:0]   want [SLICES][ENTRIES];
  logic [LANES-1:0]   best [SLICES][ENTRIES];
  logic [SLICES-1:0]  slice_request [LANES];
  logic [SLICES-1:0]  slice_grant [LANES];
  logic [1:0]         granted_slice [LANES];
  logic [LANES-1:0]   pick [SLICES][ENTRIES][RETURN_LANES];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        want[s][e] = pending[s][e][0] | pending[s][e][1];
      end
      for (int e = 0; e < ENTRIES; e++) begin
        for (int k = 0; k < LANES; k++) begin
          logic beaten;
          beaten = 1'b0;
          for (int f = 0; f < ENTRIES; f++) begin
            beaten = beaten | (want[s][f][k] & older[s][f][e]);
          end
          best[s][e][k] = want[s][e][k] & !beaten;
        end
      end
    end

    for (int k = 0; k < LANES; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        logic requested;
        requested = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
          requested = requested | want[s][e][k];
        end
        slice_request[k][s] = requested;
      end
      slice_grant[k] = '0;
      granted_slice[k] = last_slice[k];
      for (int offset = SLICES; offset >= 1; offset--) begin
        logic [1:0] candidate;
        candidate = last_slice[k] + 2'(offset);
        if (slice_request[k][candidate]) begin
          slice_grant[k] = '0;
          slice_grant[k][candidate] = 1'b1;
          granted_slice[k] = candidate;
        end
      end
    end

    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int j = 0; j < RETURN_LANES; j++) begin
          for (int k = 0; k < LANES; k++) begin
            pick[s][e][j][k] = best[s][e][k] & slice_grant[k][s] & pending[s][e][j][k];
          end
        end
      end
    end
  end

  // slot array write ports
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [WORD_BITS-1:0] word;
      logic [SLOT_BITS-1:0] row;
      word = '0;
      row = '0;
      for (int s = 0; s < SLICES; s++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          row = row | ({SLOT_BITS{best[s][e][k] & slice_grant[k][s]}} & slot[s][e]);
          for (int j = 0; j < RETURN_LANES; j++) begin
            if (POSITION_LANES[LANES*j + k]) begin
              word = word | ({WORD_BITS{pick[s][e][j][k]}} & data[s][e][j]);
            end
          end
        end
      end
      write_enable[k] = |slice_request[k];
      write_address[SLOT_BITS*k +: SLOT_BITS] = row;
      write_data[WORD_BITS*k +: WORD_BITS] = word;
    end
  end

  // entry updates
  logic [ENTRIES-1:0] freed [SLICES];
  logic [3:0]         credit_total [SLICES];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_total[s] = {1'b0, credit_count[s]} + 4'(empty_beat[s]);
      for (int e = 0; e < ENTRIES; e++) begin
        freed[s][e] = occupied[s][e] & ((pending[s][e][0] & ~pick[s][e][0]) == '0)
                      & ((pending[s][e][1] & ~pick[s][e][1]) == '0);
        credit_total[s] = credit_total[s] + 4'(freed[s][e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          pending[s][e][0] <= '0;
          pending[s][e][1] <= '0;
          older[s][e] <= '0;
        end
        credit_count[s] <= 3'd0;
      end
      for (int k = 0; k < LANES; k++) begin
        last_slice[k] <= 2'(SLICES - 1);
      end
      rt_credit <= '0;
      event_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (target_found[s] && target[s] == ENTRY_BITS'(e)) begin
            pending[s][e][0] <= arrival[s][0] & POSITION_LANES[LANES-1:0];
            pending[s][e][1] <= arrival[s][1] & POSITION_LANES[2*LANES-1:LANES];
          end else begin
            pending[s][e][0] <= pending[s][e][0] & ~pick[s][e][0];
            pending[s][e][1] <= pending[s][e][1] & ~pick[s][e][1];
          end
        end
        // entries already held are older than the arriving beat
        if (rt_valid[s] && target_found[s]) begin
          for (int e = 0; e < ENTRIES; e++) begin
            if (target[s] == ENTRY_BITS'(e)) begin
              older[s][e] <= '0;
            end else begin
              older[s][e][target[s]] <= 1'b1;
            end
          end
        end
        rt_credit[s] <= credit_total[s] != 4'd0;
        credit_count[s] <= 3'(credit_total[s] - 4'(credit_total[s] != 4'd0));
      end
      for (int k = 0; k < LANES; k++) begin
        if (write_enable[k]) begin
          last_slice[k] <= granted_slice[k];
        end
      end
      event_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    event_slot <= write_address;
  end

endmodule
