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
  output logic                       read_allowed,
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

  localparam int SKID_DEPTH = 2;
  localparam int TAG_WIDTH = LANES + WAVE_TAG_BITS + QUAD_BITS + 1 + INFO_BITS;

  logic [TAG_WIDTH-1:0]      incoming_tags;
  logic [TAG_WIDTH-1:0]      port_tags;
  logic [LINE_DATA_BITS-1:0] skid_data [SKID_DEPTH];
  logic [TAG_WIDTH-1:0]      skid_tags [SKID_DEPTH];
  logic                      skid_head;
  logic [1:0]                skid_count;
  logic                      skid_tail;
  logic                      port_free;
  logic                      skid_pop;
  logic                      skid_push;

  assign incoming_tags = {quad_lanes, quad_wave, quad_number, quad_last, quad_info};
  assign {ret_lane_valid, ret_wave, ret_quad, ret_last, ret_info} = port_tags;

  // A read is issued only when the port register and skid can hold it together with the read already in
  // flight, assuming no transfer, so ret_ready never reaches the slot arrays' read pins.
  assign read_allowed = ({1'b0, ret_valid} + {1'b0, skid_count} + {1'b0, quad_valid}) <= 3'd2;
  assign port_empty = !ret_valid & (skid_count == 2'd0);

  assign port_free = !ret_valid | ret_ready;
  assign skid_pop = port_free & (skid_count != 2'd0);
  assign skid_push = quad_valid & !(port_free & (skid_count == 2'd0));
  assign skid_tail = skid_head ^ (skid_count == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      skid_head <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (port_free) begin
        ret_valid <= (skid_count != 2'd0) | quad_valid;
      end
      skid_head <= skid_head ^ skid_pop;
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  // port register
  // In BIST the port register takes the slot arrays' read data every cycle for the engine's compare, while
  // ret_valid stays low because the quiesce left no quad behind.
  logic port_clock;

  tc_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_free | bist_active | !rst_n),
    .test_mode(test_mode),
    .gated_clk(port_clock)
  );

  logic from_skid;

  assign from_skid = (skid_count != 2'd0) & !bist_active;

  always_ff @(posedge port_clock) begin
    ret_data <= from_skid ? skid_data[skid_head] : slot_data;
  end

  // the tags are reset so that no return control output is unknown after reset
  always_ff @(posedge port_clock) begin
    if (!rst_n) begin
      port_tags <= '0;
    end else begin
      port_tags <= from_skid ? skid_tags[skid_head] : incoming_tags;
    end
  end

  // skid entries
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic                      skid_clock;
    logic [LINE_DATA_BITS-1:0] entry_data;
    logic [TAG_WIDTH-1:0]      entry_tags;

    tc_clock_gate u_gate (
      .clk(clk),
      .enable((skid_count != 2'(SKID_DEPTH)) & (skid_tail == 1'(i))),
      .test_mode(test_mode),
      .gated_clk(skid_clock)
    );

    always_ff @(posedge skid_clock) begin
      entry_data <= slot_data;
      entry_tags <= incoming_tags;
    end

    assign skid_data[i] = entry_data;
    assign skid_tags[i] = entry_tags;
  end

endmodule
