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

  // A quad whose data arrives while the register is held is not kept here: the scoreboard reads its slot again.
  assign port_free = !ret_valid | ret_ready;
  assign port_empty = !ret_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else if (port_free) begin
      ret_valid <= quad_valid;
    end
  end

  // port register
  // In BIST the register takes the slot arrays' read data every cycle for the engine's compare, while ret_valid
  // stays low because the quiesce left no quad behind.
  logic port_clock;

  tc_clock_gate u_port_gate (
    .clk(clk),
    .enable((port_free & quad_valid) | bist_active | !rst_n),
    .test_mode(test_mode),
    .gated_clk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    ret_data <= slot_data;
  end

  // the tags are reset so that no return control output is unknown after reset
  always_ff @(posedge port_clock) begin
    if (!rst_n) begin
      {ret_lane_valid, ret_wave, ret_quad, ret_last, ret_info} <= '0;
    end else begin
      {ret_lane_valid, ret_wave, ret_quad, ret_last, ret_info} <= {quad_lanes, quad_wave, quad_number, quad_last,
                                                                   quad_info};
    end
  end

endmodule
