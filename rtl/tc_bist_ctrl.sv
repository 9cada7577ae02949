module tc_bist_ctrl
  import tc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cmd_req,
  input  logic [1:0] cmd_code,
  output logic cmd_ack,
  output logic core_busy,
  output logic bist_done,
  output logic [MACROS-1:0] bist_result,
  output logic hold_requests,
  output logic hold_after_last,
  input  logic requests_held,
  input  logic lookups_empty,
  input  logic fills_empty,
  input  logic slots_empty,
  input  logic [SLICES-1:0] slice_idle,
  output logic slice_invalidate,
  output logic slice_bist_start,
  input  logic [SLICES-1:0] slice_bist_done,
  input  logic [SLICES*SLICE_MACROS-1:0] slice_bist_fail,
  output logic bist_active,
  output logic top_bist_start,
  input  logic top_bist_done,
  input  logic [TOP_MACROS-1:0] top_bist_fail
);

  typedef enum logic [3:0] {
    IDLE,
    INVALIDATE_DRAIN,
    INVALIDATE_CLEAR,
    BIST_DRAIN,
    BIST_LAUNCH,
    BIST_RESTART,
    BIST_RUN,
    BIST_CLEAR,
    BIST_REPORT,
    FINISH
  } control_state_t;

  control_state_t state;
  control_state_t state_next;

  logic req_sync;
  logic quiet;
  logic draining;
  logic [1:0] quiet_count;
  logic drained;
  logic any_engine_done;
  logic all_engines_done;
  logic engines_selected;
  logic launch;

  // command request from fab_clk; cmd_code is held while the request is high
  tc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cmd_req),
    .q(req_sync)
  );

  // quiesce
  // The drain inputs come through the slice links' registers and can lag the state they report by up to three
  // cycles, so a drain ends only after four quiet cycles in a row.
  assign draining = (state == INVALIDATE_DRAIN) | (state == BIST_DRAIN);
  assign quiet = requests_held & lookups_empty & fills_empty & (&slice_idle) & (slots_empty | (state != BIST_DRAIN));
  assign drained = quiet & (quiet_count == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n || !draining || !quiet) begin
      quiet_count <= 2'd0;
    end else if (quiet_count != 2'd3) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  // engines
  assign any_engine_done = (|slice_bist_done) | top_bist_done;
  assign all_engines_done = (&slice_bist_done) & top_bist_done;

  // sequence
  always_comb begin
    state_next = state;
    case (state)
      // a request without a command bit is acknowledged at once
      IDLE: begin
        if (req_sync && cmd_code[1]) begin
          state_next = BIST_DRAIN;
        end else if (req_sync && cmd_code[0]) begin
          state_next = INVALIDATE_DRAIN;
        end else if (req_sync) begin
          state_next = FINISH;
        end
      end
      INVALIDATE_DRAIN: begin
        if (drained) begin
          state_next = INVALIDATE_CLEAR;
        end
      end
      INVALIDATE_CLEAR: state_next = FINISH;
      BIST_DRAIN: begin
        if (drained) begin
          state_next = BIST_LAUNCH;
        end
      end
      BIST_LAUNCH: state_next = BIST_RESTART;
      // done of an earlier run stays high until the start pulse has reached every engine
      BIST_RESTART: begin
        if (!any_engine_done) begin
          state_next = BIST_RUN;
        end
      end
      BIST_RUN: begin
        if (all_engines_done && (&slice_idle)) begin
          state_next = BIST_CLEAR;
        end
      end
      BIST_CLEAR: state_next = BIST_REPORT;
      BIST_REPORT: state_next = FINISH;
      FINISH: begin
        if (!req_sync) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  assign engines_selected = (state_next == BIST_LAUNCH) | (state_next == BIST_RESTART) | (state_next == BIST_RUN) |
                            (state_next == BIST_CLEAR) | (state_next == BIST_REPORT);

  // outputs
  // Busy stays high through the acknowledge, so busy and acknowledge never read idle on the fab side while an
  // acknowledge is still to come.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_busy <= 1'b0;
      cmd_ack <= 1'b0;
      hold_requests <= 1'b0;
      hold_after_last <= 1'b0;
      bist_active <= 1'b0;
      slice_invalidate <= 1'b0;
      launch <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      state <= state_next;
      core_busy <= state_next != IDLE;
      cmd_ack <= (state_next == FINISH) & req_sync;
      hold_requests <= (state_next == INVALIDATE_DRAIN) | (state_next == INVALIDATE_CLEAR);
      hold_after_last <= (state_next == BIST_DRAIN) | engines_selected;
      bist_active <= engines_selected;
      slice_invalidate <= (state_next == INVALIDATE_CLEAR) | (state_next == BIST_CLEAR);
      launch <= state_next == BIST_LAUNCH;

      if (state_next == BIST_DRAIN && state == IDLE) begin
        bist_done <= 1'b0;
      end else if (state == BIST_REPORT) begin
        bist_done <= 1'b1;
      end
    end
  end

  assign slice_bist_start = launch;
  assign top_bist_start = launch;

  // The result is loaded a cycle after every engine reported done and a cycle before bist_done rises, and is held
  // while bist_done is high.
  always_ff @(posedge clk) begin
    if (state == BIST_CLEAR) begin
      bist_result <= {top_bist_fail, slice_bist_fail};
    end
  end

endmodule
