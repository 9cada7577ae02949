`timescale 1ns/1ps

module tc_slice_xcheck_tb;
  import tc_pkg::*;

  localparam real PERIOD_NS = 1.0;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM_EDGE = 2;
  localparam int TIMEOUT_CYCLES = 400;

  logic                              clk = 1'b0;
  logic                              rst_n = 1'b0;
  logic                              scan_en = 1'b0;
  logic                              test_mode = 1'b0;
  logic [SLICE_SCAN_CHAINS-1:0]      scan_in = 'x;
  logic [SLICE_SCAN_CHAINS-1:0]      scan_out;
  logic                              lk_valid = 1'b0;
  logic [SLICE_LINE_BITS-1:0]        lk_line = 'x;
  logic [LANES-1:0]                  lk_lanes = 'x;
  logic [2*LANES-1:0]                lk_words = 'x;
  logic [SLOT_BITS-1:0]              lk_slot = 'x;
  logic                              lk_credit;
  logic                              rt_valid;
  logic [SLOT_BITS-1:0]              rt_slot;
  logic [RETURN_LANES-1:0]           rt_lane_valid;
  logic [2*RETURN_LANES-1:0]         rt_lane_num;
  logic [RETURN_LANES*WORD_BITS-1:0] rt_data;
  logic                              rt_credit = 1'b0;
  logic                              ms_valid;
  logic [MSHR_ID_BITS-1:0]           ms_entry;
  logic [SLICE_LINE_BITS-1:0]        ms_line;
  logic                              ms_credit = 1'b0;
  logic                              fl_valid = 1'b0;
  logic [MSHR_ID_BITS-1:0]           fl_entry = 'x;
  logic [LINE_DATA_BITS-1:0]         fl_data = 'x;
  logic                              fl_credit;
  logic                              ctl_invalidate = 1'b0;
  logic                              ctl_idle;
  logic                              ctl_bist_start = 1'b0;
  logic                              ctl_bist_done;
  logic [SLICE_MACROS-1:0]           ctl_bist_fail;
  logic                              ctl_fill_error;

  tc_slice dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  // control outputs, checked at every falling edge once the reset has acted
  int edges_in_reset = 0;
  int unknown_count = 0;
  bit checking = 1'b0;
  logic [12:0] controls;

  assign controls = {lk_credit, rt_valid, ms_valid, fl_credit, ctl_idle, ctl_bist_done, ctl_bist_fail,
                     ctl_fill_error};

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_in_reset <= edges_in_reset + 1;
    end
  end

  always @(negedge clk) begin
    if (edges_in_reset >= CHECK_FROM_EDGE) begin
      checking <= 1'b1;
    end
    if (checking && $isunknown(controls)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("XCHECK unknown at %0.1f ns: lk_credit %b rt_valid %b ms_valid %b fl_credit %b ctl_idle %b ctl_bist_done %b ctl_bist_fail %b ctl_fill_error %b",
                 $realtime, lk_credit, rt_valid, ms_valid, fl_credit, ctl_idle, ctl_bist_done, ctl_bist_fail,
                 ctl_fill_error);
      end
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic fail(input string message);
    $display("XCHECK FAIL %s", message);
    $finish;
  endtask

  // every wait below ends within the watchdog, or the run fails naming its step
  string step = "reset";

  initial begin
    #(TIMEOUT_CYCLES * PERIOD_NS * 1ns);
    fail($sformatf("stopped in step '%s' after %0d cycles", step, TIMEOUT_CYCLES));
  end

  logic [MSHR_ID_BITS-1:0] entry;
  int beats = 0;

  always @(negedge clk) begin
    rt_credit <= rt_valid === 1'b1;
    if (rt_valid === 1'b1) begin
      beats++;
    end
  end

  initial begin
    $display("XCHECK tc_slice netlist, reset %0d cycles, checking from edge %0d of the reset", RESET_CYCLES,
             CHECK_FROM_EDGE);

    // reset, from a start in which every flop and memory is unknown
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    cycles(6);

    // one lookup that misses, its fill and its return
    lk_valid = 1'b1;
    lk_line = 38'h12_3456_7891;
    lk_lanes = 4'b0011;
    lk_words = 8'h0e;
    lk_slot = 7'd9;
    @(negedge clk);
    lk_valid = 1'b0;
    lk_line = 'x;
    lk_lanes = 'x;
    lk_words = 'x;
    lk_slot = 'x;

    step = "miss request";
    while (ms_valid !== 1'b1) @(negedge clk);
    entry = ms_entry;
    if ($isunknown(entry) || ms_line !== 38'h12_3456_7891) begin
      fail($sformatf("miss request for entry %h line %h", entry, ms_line));
    end
    @(negedge clk);
    ms_credit = 1'b1;
    @(negedge clk);
    ms_credit = 1'b0;
    cycles(10);

    fl_valid = 1'b1;
    fl_entry = entry;
    fl_data = {16{32'h5a0f_c3e1}};
    @(negedge clk);
    fl_valid = 1'b0;
    fl_entry = 'x;
    fl_data = 'x;

    step = "return beat";
    while (rt_valid !== 1'b1) @(negedge clk);
    if (rt_slot !== 7'd9) begin
      fail($sformatf("return for slot %h", rt_slot));
    end
    step = "idle after the return";
    while (ctl_idle !== 1'b1) @(negedge clk);

    // a control output forced unknown, to show that the check sees it
    if ($test$plusargs("force_unknown")) begin
      $display("XCHECK forcing rt_valid unknown for one cycle");
      @(posedge clk);
      force dut.rt_valid = 1'bx;
      @(posedge clk);
      release dut.rt_valid;
    end
    cycles(20);

    if (unknown_count > 0) begin
      fail($sformatf("%0d unknown control output samples after reset", unknown_count));
    end
    $display("XCHECK result: 0 unknown control output samples, %0d return beat(s), miss entry %0d", beats, entry);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
