module tc_req_port
  import tc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,
  input  logic                               block_ready,
  input  logic                               hold_requests,
  input  logic                               hold_after_last,

  input  logic                               req_valid,
  output logic                               req_ready,
  input  logic [LANES-1:0]                   req_lane_valid,
  input  logic [LANES*LINE_BITS-1:0]         req_line,
  input  logic [LANES*WORD_SEL_BITS-1:0]     req_word,
  input  logic [WAVE_TAG_BITS-1:0]           req_wave,
  input  logic [QUAD_BITS-1:0]               req_quad,
  input  logic                               req_last,
  input  logic [INFO_BITS-1:0]               req_info,

  output logic                               quad_valid,
  output logic [LANES-1:0]                   quad_lane_valid,
  output logic [LANES*LINE_BITS-1:0]         quad_line,
  output logic [LANES*WORD_SEL_BITS-1:0]     quad_word,
  output logic [WAVE_TAG_BITS-1:0]           quad_wave,
  output logic [QUAD_BITS-1:0]               quad_number,
  output logic                               quad_last,
  output logic [INFO_BITS-1:0]               quad_info,
  input  logic                               quad_taken,

  output logic                               requests_held
);

  localparam int DEPTH = 3;
  localparam int QUAD_WIDTH = LANES + LANES*LINE_BITS + LANES*WORD_SEL_BITS + WAVE_TAG_BITS + QUAD_BITS + 1
                              + INFO_BITS;

  logic [QUAD_WIDTH-1:0] entry [DEPTH];
  logic [1:0]            head;
  logic [1:0]            tail;
  logic [1:0]            count;
  logic                  in_wave;

  logic                  accept;
  logic [1:0]            count_next;
  logic                  in_wave_next;
  logic                  stop;

  assign accept = req_valid & req_ready;

  // queue entries
  // The tail entry is free whenever req_ready is high, so it loads the port every such cycle and only the
  // pointers depend on req_valid.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clock;
    logic [QUAD_WIDTH-1:0] quad;

    tc_clock_gate u_gate (
      .clk(clk),
      .enable(req_ready & (tail == 2'(i))),
      .test_mode(test_mode),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      quad <= {req_lane_valid, req_line, req_word, req_wave, req_quad, req_last, req_info};
    end

    assign entry[i] = quad;
  end

  logic [QUAD_WIDTH-1:0] head_quad;

  always_comb begin
    head_quad = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_quad = head_quad | ({QUAD_WIDTH{head == 2'(i)}} & entry[i]);
    end
  end

  // an invalidate holds every quad still in the port, so none reaches the distributor until it ends
  assign {quad_lane_valid, quad_line, quad_word, quad_wave, quad_number, quad_last, quad_info} = head_quad;
  assign quad_valid = (count != 2'd0) & !hold_requests;

  // occupancy and holds
  // req_ready for the next cycle ignores this cycle's dequeue, which keeps the distributor's decision off the
  // ready flop; the two skid entries cover the difference.
  assign count_next = count + 2'(accept) - 2'(quad_taken);
  assign in_wave_next = accept ? !req_last : in_wave;
  assign stop = hold_requests | (hold_after_last & !in_wave_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 2'd0;
      in_wave <= 1'b0;
      req_ready <= 1'b0;
      requests_held <= 1'b0;
    end else begin
      if (accept) begin
        tail <= (tail == 2'(DEPTH - 1)) ? 2'd0 : tail + 2'd1;
      end
      if (quad_taken) begin
        head <= (head == 2'(DEPTH - 1)) ? 2'd0 : head + 2'd1;
      end
      count <= count_next;
      in_wave <= in_wave_next;
      req_ready <= block_ready & !stop & ((count + 2'(accept)) != 2'(DEPTH));
      requests_held <= hold_requests | (stop & (count_next == 2'd0));
    end
  end

endmodule
