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

  localparam int FRONT = 2;
  localparam int BACK = RETURN_CREDITS - FRONT;
  localparam int BACK_BITS = $clog2(BACK);
  localparam int DATA_BITS = RETURN_LANES * WORD_BITS;
  localparam int CREDIT_BITS = $clog2(RETURN_CREDITS + 2);

  // Six entries per slice: the two oldest sit in fixed front registers and compete for the slot-array lanes,
  // the other four wait in order behind them. A front is refilled from the oldest waiting entry, or from the
  // arriving beat when none waits, so the lane multiplexers see eight beats instead of twenty-four.
  logic [LANES-1:0]     pending [SLICES][FRONT][RETURN_LANES];
  logic [SLOT_BITS-1:0] front_slot [SLICES][FRONT];
  logic [WORD_BITS-1:0] front_data [SLICES][FRONT][RETURN_LANES];
  logic [SLICES-1:0]    second_older;
  logic [1:0]           last_slice [LANES];

  // arrival
  logic [SLICES-1:0]    arrival;
  logic [SLICES-1:0]    empty_beat;
  logic [LANES-1:0]     arrival_lanes [SLICES][RETURN_LANES];
  logic [DATA_BITS-1:0] arrival_data [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_arrival
    logic valid0;
    logic valid1;

    assign valid0 = rt_lane_valid[RETURN_LANES*s];
    assign valid1 = rt_lane_valid[RETURN_LANES*s + 1];
    assign arrival[s] = rt_valid[s] & (valid0 | valid1);
    assign empty_beat[s] = rt_valid[s] & !valid0 & !valid1;
    assign arrival_data[s] = rt_data[DATA_BITS*s +: DATA_BITS];

    always_comb begin
      for (int j = 0; j < RETURN_LANES; j++) begin
        arrival_lanes[s][j] = '0;
        arrival_lanes[s][j][rt_lane_num[2*(RETURN_LANES*s + j) +: 2]] = rt_lane_valid[RETURN_LANES*s + j];
      end
    end
  end

  // lane arbitration: the older front of each slice, then round robin between slices
  logic [LANES-1:0]  want [SLICES][FRONT];
  logic [SLICES-1:0] choice [LANES];
  logic [SLICES-1:0] slice_request [LANES];
  logic [SLICES-1:0] slice_grant [LANES];
  logic [1:0]        granted_slice [LANES];
  logic [LANES-1:0]  pick [SLICES][FRONT][RETURN_LANES];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int f = 0; f < FRONT; f++) begin
        want[s][f] = pending[s][f][0] | pending[s][f][1];
      end
    end

    for (int k = 0; k < LANES; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        slice_request[k][s] = want[s][0][k] | want[s][1][k];
        choice[k][s] = want[s][1][k] & (second_older[s] | !want[s][0][k]);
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
      for (int f = 0; f < FRONT; f++) begin
        for (int j = 0; j < RETURN_LANES; j++) begin
          for (int k = 0; k < LANES; k++) begin
            pick[s][f][j][k] = slice_grant[k][s] & (choice[k][s] == 1'(f)) & pending[s][f][j][k];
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
        for (int f = 0; f < FRONT; f++) begin
          row = row | ({SLOT_BITS{slice_grant[k][s] & (choice[k][s] == 1'(f))}} & front_slot[s][f]);
          for (int j = 0; j < RETURN_LANES; j++) begin
            word = word | ({WORD_BITS{pick[s][f][j][k]}} & front_data[s][f][j]);
          end
        end
      end
      write_enable[k] = |slice_request[k];
      write_address[SLOT_BITS*k +: SLOT_BITS] = row;
      write_data[WORD_BITS*k +: WORD_BITS] = word;
    end
  end

  // front and back updates
  logic [FRONT-1:0]     freed [SLICES];
  logic [FRONT-1:0]     vacant [SLICES];
  logic [SLICES-1:0]    back_waiting;
  logic [SLICES-1:0]    load;
  logic [SLICES-1:0]    load_second;
  logic [SLICES-1:0]    pop;
  logic [SLICES-1:0]    push;
  logic [LANES-1:0]     load_lanes [SLICES][RETURN_LANES];
  logic [SLOT_BITS-1:0] load_slot [SLICES];
  logic [DATA_BITS-1:0] load_data [SLICES];
  logic [BACK_BITS-1:0] back_head [SLICES];
  logic [BACK_BITS-1:0] back_tail [SLICES];
  logic [BACK_BITS:0]   back_count [SLICES];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int f = 0; f < FRONT; f++) begin
        freed[s][f] = (want[s][f] != '0) & ((pending[s][f][0] & ~pick[s][f][0]) == '0)
                      & ((pending[s][f][1] & ~pick[s][f][1]) == '0);
        vacant[s][f] = (want[s][f] == '0) | freed[s][f];
      end
      back_waiting[s] = back_count[s] != '0;
      load[s] = (back_waiting[s] | arrival[s]) & (vacant[s] != '0);
      load_second[s] = !vacant[s][0];
      pop[s] = load[s] & back_waiting[s];
      push[s] = arrival[s] & !(load[s] & !back_waiting[s]);
    end
  end

  // credits: every freed front and every beat without lanes returns one
  logic [CREDIT_BITS-1:0] credit_count [SLICES];
  logic [CREDIT_BITS-1:0] credit_total [SLICES];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_total[s] = credit_count[s] + CREDIT_BITS'(empty_beat[s]) + CREDIT_BITS'(freed[s][0])
                        + CREDIT_BITS'(freed[s][1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int f = 0; f < FRONT; f++) begin
          pending[s][f][0] <= '0;
          pending[s][f][1] <= '0;
        end
        back_head[s] <= '0;
        back_tail[s] <= '0;
        back_count[s] <= '0;
        credit_count[s] <= '0;
      end
      second_older <= '0;
      for (int k = 0; k < LANES; k++) begin
        last_slice[k] <= 2'(SLICES - 1);
      end
      rt_credit <= '0;
      event_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int f = 0; f < FRONT; f++) begin
          if (load[s] && load_second[s] == 1'(f)) begin
            pending[s][f][0] <= load_lanes[s][0];
            pending[s][f][1] <= load_lanes[s][1];
          end else begin
            pending[s][f][0] <= pending[s][f][0] & ~pick[s][f][0];
            pending[s][f][1] <= pending[s][f][1] & ~pick[s][f][1];
          end
        end
        // a loaded front is younger than the one that stays
        if (load[s]) begin
          second_older[s] <= !load_second[s];
        end else if (vacant[s][0]) begin
          second_older[s] <= 1'b1;
        end else if (vacant[s][1]) begin
          second_older[s] <= 1'b0;
        end
        back_head[s] <= back_head[s] + BACK_BITS'(pop[s]);
        back_tail[s] <= back_tail[s] + BACK_BITS'(push[s]);
        back_count[s] <= back_count[s] + (BACK_BITS+1)'(push[s]) - (BACK_BITS+1)'(pop[s]);
        rt_credit[s] <= credit_total[s] != '0;
        credit_count[s] <= credit_total[s] - CREDIT_BITS'(credit_total[s] != '0);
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

  // entry registers, each clocked only when it is loaded
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [SLOT_BITS-1:0] back_slot [BACK];
    logic [DATA_BITS-1:0] back_data [BACK];
    logic [LANES-1:0]     back_lanes [BACK][RETURN_LANES];

    for (genvar e = 0; e < BACK; e++) begin : g_back
      logic                 entry_clock;
      logic [SLOT_BITS-1:0] entry_slot;
      logic [DATA_BITS-1:0] entry_data;
      logic [LANES-1:0]     entry_lanes [RETURN_LANES];

      tc_clock_gate u_gate (
        .clk(clk),
        .enable(push[s] & (back_tail[s] == BACK_BITS'(e))),
        .test_mode(test_mode),
        .gated_clk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_slot <= rt_slot[SLOT_BITS*s +: SLOT_BITS];
        entry_data <= arrival_data[s];
        entry_lanes[0] <= arrival_lanes[s][0];
        entry_lanes[1] <= arrival_lanes[s][1];
      end

      assign back_slot[e] = entry_slot;
      assign back_data[e] = entry_data;
      assign back_lanes[e][0] = entry_lanes[0];
      assign back_lanes[e][1] = entry_lanes[1];
    end

    // the oldest waiting entry, or the arriving beat when none waits
    always_comb begin
      logic [BACK-1:0] select;
      for (int e = 0; e < BACK; e++) begin
        select[e] = back_waiting[s] & (back_head[s] == BACK_BITS'(e));
      end
      load_slot[s] = {SLOT_BITS{!back_waiting[s]}} & rt_slot[SLOT_BITS*s +: SLOT_BITS];
      load_data[s] = {DATA_BITS{!back_waiting[s]}} & arrival_data[s];
      load_lanes[s][0] = {LANES{!back_waiting[s]}} & arrival_lanes[s][0];
      load_lanes[s][1] = {LANES{!back_waiting[s]}} & arrival_lanes[s][1];
      for (int e = 0; e < BACK; e++) begin
        load_slot[s] = load_slot[s] | ({SLOT_BITS{select[e]}} & back_slot[e]);
        load_data[s] = load_data[s] | ({DATA_BITS{select[e]}} & back_data[e]);
        load_lanes[s][0] = load_lanes[s][0] | ({LANES{select[e]}} & back_lanes[e][0]);
        load_lanes[s][1] = load_lanes[s][1] | ({LANES{select[e]}} & back_lanes[e][1]);
      end
    end

    for (genvar f = 0; f < FRONT; f++) begin : g_front
      logic                 front_clock;
      logic [SLOT_BITS-1:0] entry_slot;
      logic [DATA_BITS-1:0] entry_data;

      tc_clock_gate u_gate (
        .clk(clk),
        .enable(load[s] & (load_second[s] == 1'(f))),
        .test_mode(test_mode),
        .gated_clk(front_clock)
      );

      always_ff @(posedge front_clock) begin
        entry_slot <= load_slot[s];
        entry_data <= load_data[s];
      end

      assign front_slot[s][f] = entry_slot;
      assign front_data[s][f][0] = entry_data[WORD_BITS-1:0];
      assign front_data[s][f][1] = entry_data[DATA_BITS-1:WORD_BITS];
    end
  end

endmodule
