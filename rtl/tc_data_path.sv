module tc_data_path
  import tc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           next_read,
  input  logic                           next_write,
  input  logic [7:0]                     next_row,
  input  logic [SLOT_BITS-1:0]           next_slot,
  input  logic [9:0]                     next_beat,
  input  logic                           next_last,
  input  logic [LINE_DATA_BITS-1:0]      fill_data,

  output logic [LANES-1:0]               bank_enable,
  output logic                           bank_write,
  output logic [7:0]                     bank_address,
  output logic [LANES-1:0][WORD_BITS-1:0] bank_write_data,
  input  logic [LANES-1:0][WORD_BITS-1:0] bank_read_data,

  input  logic                           bist_active,
  input  logic                           bist_second_pair,

  output logic                           rt_valid,
  output logic [SLOT_BITS-1:0]           rt_slot,
  output logic [RETURN_LANES-1:0]        rt_lane_valid,
  output logic [2*RETURN_LANES-1:0]      rt_lane_num,
  output logic [RETURN_LANES*WORD_BITS-1:0] rt_data,

  output logic                           decrement,
  output logic [7:0]                     decrement_row,
  output logic                           empty
);

  // bank operation register, cycle 5
  // it drives the bank pins through the bist mux alone, because the macro
  // paths carry 40 ps of extra margin
  logic                   bank_read;
  logic [SLOT_BITS-1:0]   bank_slot;
  logic [9:0]             bank_beat;
  logic                   bank_last;
  logic [LANES-1:0]       read_banks;

  always_comb begin
    read_banks = '0;
    for (int lane = 0; lane < RETURN_LANES; lane++) begin
      if (next_beat[lane]) begin
        read_banks[next_beat[6 + 2 * lane +: 2]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= 1'b0;
      bank_read <= 1'b0;
    end else begin
      bank_enable <= next_write ? '1 : (next_read ? read_banks : '0);
      bank_write <= next_write;
      bank_read <= next_read;
    end
  end

  // loaded every cycle, because only the enables follow the grant
  always_ff @(posedge clk) begin
    bank_address <= next_row;
    bank_slot <= next_slot;
    bank_beat <= next_beat;
    bank_last <= next_last;
  end

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      bank_write_data[bank] = fill_data[WORD_BITS * bank +: WORD_BITS];
    end
  end

  // lane select, cycle 6
  // during bist the pair under test is steered to the two lanes
  logic                    select_valid;
  logic [SLOT_BITS-1:0]    select_slot;
  logic [5:0]              select_lanes;
  logic [3:0]              select_banks;
  logic                    select_last;
  logic [7:0]              select_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_active) begin
      select_banks <= {bist_second_pair, 1'b1, bist_second_pair, 1'b0};
    end else if (bank_read) begin
      select_banks <= bank_beat[9:6];
    end
    if (bank_read) begin
      select_slot <= bank_slot;
      select_lanes <= bank_beat[5:0];
      select_last <= bank_last;
      select_row <= bank_address;
    end
  end

  // return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rt_valid <= 1'b0;
    end else begin
      rt_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      rt_slot <= select_slot;
      rt_lane_valid <= select_lanes[1:0];
      rt_lane_num <= select_lanes[5:2];
    end
    if (select_valid || bist_active) begin
      for (int lane = 0; lane < RETURN_LANES; lane++) begin
        rt_data[WORD_BITS * lane +: WORD_BITS] <= bank_read_data[select_banks[2 * lane +: 2]];
      end
    end
  end

  // the last beat of a read releases its line
  assign decrement = select_valid && select_last;
  assign decrement_row = select_row;

  assign empty = !bank_read && !bank_write && !select_valid && !rt_valid;

  // checks
`ifndef SYNTHESIS
  // the state is random until the first reset, so the checks start after rst_n is first seen low
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  one_operation: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(next_read && next_write));
  lane_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !next_read || next_beat[0]);
`endif

endmodule
