module tc_ahb_regs
  import tc_pkg::*;
(
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic rst_n,
  input  logic test_mode,
  input  logic ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0] ahb_trans,
  input  logic ahb_write,
  input  logic [2:0] ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic ahb_ready,
  output logic ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic ahb_resp,
  output logic cmd_req,
  output logic [1:0] cmd_code,
  input  logic cmd_ack,
  input  logic core_busy,
  input  logic bist_done,
  input  logic fill_error,
  input  logic [MACROS-1:0] bist_result
);

  localparam logic [9:0] ID_WORD = 10'd0;
  localparam logic [9:0] CONTROL_WORD = 10'd1;
  localparam logic [9:0] STATUS_WORD = 10'd2;
  localparam logic [9:0] RESULT_WORD = 10'd3;
  localparam logic [31:0] ID_VALUE = 32'h5443_0100;

  logic fab_reset_n;
  logic core_reset_flag_n;
  logic core_running;
  logic ack_sync;
  logic busy_sync;
  logic done_sync;
  logic fill_error_sync;

  logic done_seen;
  logic bist_pending;
  logic result_captured;
  logic [1:0] publish_count;
  logic [MACROS-1:0] result_held;
  logic status_done;
  logic status_aborted;
  logic control_lane;

  logic address_phase;
  logic control_write;
  logic lane_zero;
  logic busy;
  logic refuse;
  logic control_wait;
  logic [1:0] command;
  logic command_error;
  logic issue;
  logic capture;
  logic publish;
  logic abort;
  logic [31:0] read_value;

  // resets
  tc_reset_sync u_fab_reset_sync (
    .clk(fab_clk),
    .rst_in_n(fab_rst_n),
    .test_mode(test_mode),
    .rst_out_n(fab_reset_n)
  );

  // The core reset is seen here at once, but its assertion is asynchronous to fab_clk, so the flag passes two
  // more flops before any register logic reads it.
  tc_reset_sync u_core_reset_sync (
    .clk(fab_clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_flag_n)
  );

  tc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_running_sync (
    .clk(fab_clk),
    .rst_n(fab_reset_n),
    .d(core_reset_flag_n),
    .q(core_running)
  );

  // core state
  // Acknowledge, busy and done reset to their active value, so no write is taken and no stale done edge is seen
  // before the core's own state has crossed.
  tc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(fab_clk),
    .rst_n(fab_reset_n),
    .d(cmd_ack),
    .q(ack_sync)
  );

  tc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_busy_sync (
    .clk(fab_clk),
    .rst_n(fab_reset_n),
    .d(core_busy),
    .q(busy_sync)
  );

  tc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_done_sync (
    .clk(fab_clk),
    .rst_n(fab_reset_n),
    .d(bist_done),
    .q(done_sync)
  );

  tc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_fill_error_sync (
    .clk(fab_clk),
    .rst_n(fab_reset_n),
    .d(fill_error),
    .q(fill_error_sync)
  );

  // address phase
  assign address_phase = ahb_sel & ahb_trans[1] & ahb_ready;
  assign control_write = address_phase & ahb_write & (ahb_addr[11:2] == CONTROL_WORD);
  // a narrow write reaches the command bits only through byte lane 0
  assign lane_zero = ahb_size[2] | ahb_size[1] | (!ahb_addr[1] & (ahb_size[0] | !ahb_addr[0]));

  assign busy = cmd_req | ack_sync | busy_sync | bist_pending;
  assign refuse = busy | !core_running;

  // data phase of a CONTROL write
  // HWDATA arrives in the data phase with the same budget as HREADYOUT, so the command bits are checked at the
  // end of one wait state and the response follows from a flop.
  assign control_wait = !ahb_readyout & !ahb_resp;
  assign command = control_lane ? ahb_wdata[1:0] : 2'b00;
  assign command_error = (&command) | !core_running;
  assign issue = control_wait & !command_error & (|command);

  // bist result
  assign capture = bist_pending & !result_captured & done_sync & !done_seen & core_running;
  assign publish = result_captured & (publish_count == 2'd2) & core_running;
  assign abort = bist_pending & !core_running;

  // response
  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
    end else if (!ahb_readyout && ahb_resp) begin
      ahb_readyout <= 1'b1;
    end else if (!ahb_readyout) begin
      ahb_readyout <= !command_error;
      ahb_resp <= command_error;
    end else begin
      ahb_readyout <= !control_write;
      ahb_resp <= control_write & refuse;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      control_lane <= 1'b0;
    end else if (control_write) begin
      control_lane <= lane_zero;
    end
  end

  // read data
  always_comb begin
    case (ahb_addr[11:2])
      ID_WORD: read_value = ID_VALUE;
      STATUS_WORD: read_value = {27'd0, fill_error_sync, !core_running, status_aborted, status_done, busy};
      RESULT_WORD: read_value = status_done ? result_held : '0;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      ahb_rdata <= '0;
    end else if (address_phase && !ahb_write) begin
      ahb_rdata <= read_value;
    end
  end

  // command request
  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      cmd_req <= 1'b0;
    end else if (issue) begin
      cmd_req <= 1'b1;
    end else if (ack_sync || !core_running) begin
      cmd_req <= 1'b0;
    end
  end

  // The code has no reset, so that a fab reset never changes it while the core may still sample it. It changes
  // only at an issue, when the core has long seen the request low.
  always_ff @(posedge fab_clk) begin
    if (issue) begin
      cmd_code <= command;
    end
  end

  // bist status
  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      done_seen <= 1'b1;
      bist_pending <= 1'b0;
      result_captured <= 1'b0;
      publish_count <= 2'd0;
      status_done <= 1'b0;
      status_aborted <= 1'b0;
    end else begin
      done_seen <= done_sync;

      if (issue && command[1]) begin
        bist_pending <= 1'b1;
        status_done <= 1'b0;
        status_aborted <= 1'b0;
      end else if (abort) begin
        bist_pending <= 1'b0;
        result_captured <= 1'b0;
        status_aborted <= 1'b1;
      end else if (publish) begin
        bist_pending <= 1'b0;
        result_captured <= 1'b0;
        status_done <= 1'b1;
      end else if (capture) begin
        result_captured <= 1'b1;
      end

      if (capture) begin
        publish_count <= 2'd0;
      end else if (result_captured) begin
        publish_count <= publish_count + 2'd1;
      end
    end
  end

  // The captured result stays private until three fab cycles have shown the core out of reset, because the
  // core-in-reset flag reaches this logic up to three cycles after the core's result bus may have cleared.
  always_ff @(posedge fab_clk) begin
    if (capture) begin
      result_held <= bist_result;
    end
  end

endmodule
