module tc_ret_port
  import tc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       bist_active,

  input  logic                       quad_valid,
  input  logic [LANES-1:0]           quad_lanes,
  input  logic [QUAD_BITS-1:0]       quad_number,
  input  logic                       quad_last,
  input  logic [WAVE_TAG_BITS-1:0]   quad_wave,
  input  logic [INFO_BITS-1:0]       quad_info,
  input  logic [LINE_DATA_BITS-1:0]  slot_data,
  output logic                       port_free,
  output logic                       port_empty,

  output logic                       ret_valid,
  input  logic                       ret_ready,
  output logic [LINE_DATA_BITS-1:0]  ret_data,
  output logic [LANES-1:0]           ret_lane_valid,
  output logic [WAVE_TAG_BITS-1:0]   ret_wave,
  output logic [QUAD_BITS-1:0]       ret_quad,
  output logic                       ret_last,
  output logic [INFO_BITS-1:0]       ret_info
);

  localparam int TAG_WIDTH = LANES + WAVE_TAG_BITS + QUAD_BITS + 1 + INFO_BITS;

  // output stage of the port register and one skid entry
  // port_free is a flop. A quad whose data arrives while the skid entry is empty always finds a place, whatever
  // ret_ready does in that cycle, so ret_ready stays inside this module.
  logic                 skid_valid;
  logic                 arrive;
  logic                 load_port;
  logic [TAG_WIDTH-1:0] incoming_tags;
  logic [TAG_WIDTH-1:0] port_tags;

  assign port_free = !skid_valid;
  assign port_empty = !ret_valid;
  assign arrive = quad_valid & !skid_valid;
  assign load_port = skid_valid ? ret_ready : arrive & (!ret_valid | ret_ready);

  assign incoming_tags = {quad_lanes, quad_wave, quad_number, quad_last, quad_info};
  assign {ret_lane_valid, ret_wave, ret_quad, ret_last, ret_info} = port_tags;

  // The skid entry is only ever full behind a full port register. Each lane of the port register takes the
  // skid entry's data through its own select flop, set only for a valid lane, so the selects of the 512 data
  // multiplexers come from four flops that can each stand by their lane.
  logic [LANES-1:0] skid_lane_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_lane_select <= '0;
    end else begin
      ret_valid <= skid_valid | arrive | (ret_valid & !ret_ready);
      skid_valid <= skid_valid ? !ret_ready : arrive & ret_valid & !ret_ready;
      skid_lane_select <= skid_valid ? skid_lane_select & {LANES{!ret_ready}}
                                     : quad_lanes & {LANES{arrive & ret_valid & !ret_ready}};
    end
  end

  // skid entry
  // It loads every arriving quad behind a full port register, and only its valid bit looks at ret_ready.
  logic                      skid_clock;
  logic [LINE_DATA_BITS-1:0] skid_data;
  logic [TAG_WIDTH-1:0]      skid_tags;

  tc_clock_gate u_skid_gate (
    .clk(clk),
    .enable(arrive & ret_valid),
    .test_mode(test_mode),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= slot_data;
    skid_tags <= incoming_tags;
  end

  // port register
  // In BIST the register takes the slot arrays' read data every cycle for the engine's compare, while
  // ret_valid stays low because the quiesce left no quad behind and the skid entry empty.
  logic port_clock;

  tc_clock_gate u_port_gate (
    .clk(clk),
    .enable(load_port | bist_active | !rst_n),
    .test_mode(test_mode),
    .gated_clk(port_clock)
  );

  // data of a lane that the quad does not use is not specified, so such a lane may take the slot arrays' data
  always_ff @(posedge port_clock) begin
    for (int k = 0; k < LANES; k++) begin
      ret_data[WORD_BITS*k +: WORD_BITS] <= skid_lane_select[k] ? skid_data[WORD_BITS*k +: WORD_BITS]
                                                                 : slot_data[WORD_BITS*k +: WORD_BITS];
    end
  end

  // the tags are reset so that no return control output is unknown after reset
  always_ff @(posedge port_clock) begin
    if (!rst_n) begin
      port_tags <= '0;
    end else begin
      port_tags <= skid_valid ? skid_tags : incoming_tags;
    end
  end

endmodule
