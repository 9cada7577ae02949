`timescale 1ns/1ps

module tc_top_netlist_tb;
  import tc_pkg::*;
  import tc_macro_fault_pkg::*;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real FAB_PERIOD_NS = 2.5;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int FAB_RESET_CYCLES = 10;
  localparam int CHECK_FROM_EDGE = 4;
  localparam int BIST_TIMEOUT_CYCLES = 40000;
  localparam int TRAFFIC_TIMEOUT_CYCLES = 2000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_RESULT = 12'h00c;
  localparam logic [31:0] ID_VALUE = 32'h5443_0100;

  logic                            clk = 1'b0;
  logic                            fab_clk = 1'b0;
  logic                            rst_n = 1'b0;
  logic                            fab_rst_n = 1'b0;
  logic                            scan_en = 1'b0;
  logic                            test_mode = 1'b0;
  logic [SCAN_PORTS-1:0]           scan_in = 'x;
  logic [SCAN_PORTS-1:0]           scan_out;
  logic                            req_valid = 1'b0;
  logic                            req_ready;
  logic [LANES-1:0]                req_lane_valid = 'x;
  logic [LANES*LINE_BITS-1:0]      req_line = 'x;
  logic [LANES*WORD_SEL_BITS-1:0]  req_word = 'x;
  logic [WAVE_TAG_BITS-1:0]        req_wave = 'x;
  logic [QUAD_BITS-1:0]            req_quad = 'x;
  logic                            req_last = 'x;
  logic [INFO_BITS-1:0]            req_info = 'x;
  logic                            ret_valid;
  logic                            ret_ready = 1'b1;
  logic [LINE_DATA_BITS-1:0]       ret_data;
  logic [LANES-1:0]                ret_lane_valid;
  logic [WAVE_TAG_BITS-1:0]        ret_wave;
  logic [QUAD_BITS-1:0]            ret_quad;
  logic                            ret_last;
  logic [INFO_BITS-1:0]            ret_info;
  logic                            l2_req_valid;
  logic [L2_ID_BITS+LINE_BITS-1:0] l2_req_data;
  logic                            l2_req_credit = 1'b0;
  logic                            l2_fill_valid = 1'b0;
  logic [L2_ID_BITS-1:0]           l2_fill_id = 'x;
  logic [LINE_DATA_BITS-1:0]       l2_fill_data = 'x;
  logic                            l2_fill_credit;
  logic                            ahb_sel = 1'b0;
  logic [11:0]                     ahb_addr = 'x;
  logic [1:0]                      ahb_trans = 2'b00;
  logic                            ahb_write = 'x;
  logic [2:0]                      ahb_size = 'x;
  logic [31:0]                     ahb_wdata = 'x;
  logic                            ahb_ready;
  logic                            ahb_readyout;
  logic [31:0]                     ahb_rdata;
  logic                            ahb_resp;

  // the block is the only slave on the bus
  assign ahb_ready = ahb_readyout;

  tc_top dut (.*);

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #0.3;
    forever #(FAB_PERIOD_NS / 2) fab_clk = ~fab_clk;
  end

  string test = "XCHECK";
  string step = "reset";
  int core_cycle = 0;

  task automatic fail(input string message);
    $display("%s FAIL %s", test, message);
    $finish;
  endtask

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  // control outputs, checked from the fourth edge of each reset on
  int core_reset_edges = 0;
  int fab_reset_edges = 0;
  int unknown_count = 0;
  logic [3:0] core_controls;
  logic [1:0] fab_controls;

  // Icarus misreads $isunknown on a concatenation of nets, so the outputs are gathered first
  assign core_controls = {req_ready, ret_valid, l2_req_valid, l2_fill_credit};
  assign fab_controls = {ahb_readyout, ahb_resp};

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
    end
  end

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_reset_edges <= fab_reset_edges + 1;
    end
  end

  always @(negedge clk) begin
    if (core_reset_edges >= CHECK_FROM_EDGE && $isunknown(core_controls)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("%s unknown at %0.1f ns: req_ready %b ret_valid %b l2_req_valid %b l2_fill_credit %b", test, $realtime,
                 req_ready, ret_valid, l2_req_valid, l2_fill_credit);
      end
    end
  end

  always @(negedge fab_clk) begin
    if (fab_reset_edges >= CHECK_FROM_EDGE && $isunknown(fab_controls)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("%s unknown at %0.1f ns: ahb_readyout %b ahb_resp %b", test, $realtime, ahb_readyout, ahb_resp);
      end
    end
  end

  // L2 takes every request at once and answers it 20 cycles later
  logic [L2_ID_BITS-1:0] fill_ids [$];
  int fill_due [$];
  int requests = 0;

  always @(negedge clk) begin
    l2_req_credit <= 1'b0;
    l2_fill_valid <= 1'b0;
    l2_fill_id <= 'x;
    l2_fill_data <= 'x;
    if (l2_req_valid === 1'b1) begin
      requests++;
      l2_req_credit <= 1'b1;
      fill_ids.push_back(l2_req_data[LINE_BITS +: L2_ID_BITS]);
      fill_due.push_back(core_cycle + 20);
    end
    if (fill_due.size() > 0 && core_cycle >= fill_due[0]) begin
      void'(fill_due.pop_front());
      l2_fill_valid <= 1'b1;
      l2_fill_id <= fill_ids.pop_front();
      l2_fill_data <= {16{32'h3c5a_0ff1}};
    end
  end

  // one AHB-Lite transfer, driven at the falling edges of fab_clk
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(negedge fab_clk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = 3'b010;
    @(posedge fab_clk);
    while (ahb_ready !== 1'b1) begin
      @(posedge fab_clk);
    end
    @(negedge fab_clk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_addr = 'x;
    ahb_write = 'x;
    ahb_size = 'x;
    ahb_wdata = write ? data : 'x;
    @(posedge fab_clk);
    while (ahb_readyout !== 1'b1) begin
      @(posedge fab_clk);
    end
    read_data = ahb_rdata;
    error = ahb_resp;
    @(negedge fab_clk);
    ahb_wdata = 'x;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    ahb_access(1'b0, address, 'x, read_data, error);
    if (error !== 1'b0 || $isunknown(read_data)) begin
      fail($sformatf("read of %h: response %b, data %h", address, error, read_data));
    end
  endtask

  // STATUS until busy and core in reset are clear
  task automatic wait_ready_for_command();
    logic [31:0] status;
    status = 32'hffff_ffff;
    while (status[0] || status[3]) begin
      ahb_read(ADDR_STATUS, status);
    end
  endtask

  // the test, within a watchdog
  int timeout_cycles;

  initial begin
    string fault;
    logic [31:0] expected;
    logic [31:0] value;
    logic error;
    int start_cycle;
    int returns;

    if (!$value$plusargs("test=%s", test)) begin
      test = "XCHECK";
    end
    timeout_cycles = test == "BIST" ? BIST_TIMEOUT_CYCLES : TRAFFIC_TIMEOUT_CYCLES;
    fork
      begin
        #(timeout_cycles * CLK_PERIOD_NS * 1ns);
        fail($sformatf("stopped in step '%s' after %0d core cycles", step, timeout_cycles));
      end
    join_none

    // fault injection into one macro model
    expected = 32'h0;
    if ($value$plusargs("fault=%s", fault)) begin
      fault_target = fault;
      fault_row = 5;
      fault_bit = 3;
      fault_value = 1'b1;
      $display("%s fault in %s: row 5 bit 3 reads 1", test, fault);
    end
    void'($value$plusargs("expect=%h", expected));

    // both resets together, from a start in which every flop and memory is unknown
    $display("%s tc_top netlist, rst_n %0d clk cycles, fab_rst_n %0d fab cycles", test, CORE_RESET_CYCLES,
             FAB_RESET_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (FAB_RESET_CYCLES) @(negedge fab_clk);
        fab_rst_n = 1'b1;
      end
    join

    // the slave leaves its reset at fab edge 3
    step = "ID read";
    repeat (4) @(negedge fab_clk);
    ahb_read(ADDR_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h", value));
    end
    step = "core out of reset";
    wait_ready_for_command();

    if (test == "BIST") begin
      step = "BIST start";
      ahb_access(1'b1, ADDR_CONTROL, 32'h2, value, error);
      if (error !== 1'b0) begin
        fail("CONTROL write refused");
      end
      start_cycle = core_cycle;

      step = "BIST run";
      value = 32'h1;
      while (!value[1] && !value[2]) begin
        repeat (100) @(negedge fab_clk);
        ahb_read(ADDR_STATUS, value);
      end
      if (value[2]) begin
        fail($sformatf("BIST aborted, STATUS %h", value));
      end
      $display("BIST done seen %0d core cycles after the CONTROL write", core_cycle - start_cycle);
      ahb_read(ADDR_RESULT, value);
      for (int bit_index = 0; bit_index < MACROS; bit_index++) begin
        if (value[bit_index] || expected[bit_index]) begin
          $display("BIST result bit %0d: %s, %s", bit_index, value[bit_index] ? "fail" : "pass",
                   expected[bit_index] ? "fail expected" : "pass expected");
        end
      end
      $display("BIST result %h, expected %h", value, expected);
      if (value !== expected) begin
        fail($sformatf("BIST_RESULT %h, expected %h", value, expected));
      end
    end else begin
      step = "request";
      while (req_ready !== 1'b1) begin
        @(negedge clk);
      end
      req_valid = 1'b1;
      req_lane_valid = 4'b0101;
      req_line = {40'h0, 40'h77_0000_2462, 40'h0, 40'h12_3456_7895};
      req_word = 8'b00_11_00_10;
      req_wave = 8'd3;
      req_quad = 3'd0;
      req_last = 1'b1;
      req_info = 24'h00_beef;
      @(negedge clk);
      while (req_ready !== 1'b1) begin
        @(negedge clk);
      end
      req_valid = 1'b0;
      req_lane_valid = 'x;
      req_line = 'x;
      req_word = 'x;
      req_wave = 'x;
      req_quad = 'x;
      req_last = 'x;
      req_info = 'x;

      step = "return";
      while (ret_valid !== 1'b1) begin
        @(negedge clk);
      end
      if (ret_wave !== 8'd3 || ret_info !== 24'h00_beef || ret_last !== 1'b1 || ret_lane_valid !== 4'b0101) begin
        fail($sformatf("return of wave %h info %h last %b lanes %b", ret_wave, ret_info, ret_last, ret_lane_valid));
      end
      if (ret_data[127:0] !== {4{32'h3c5a_0ff1}} || ret_data[383:256] !== {4{32'h3c5a_0ff1}}) begin
        fail("returned texels differ from the fill");
      end
      repeat (20) @(negedge clk);

      // a control output forced unknown, to show that the check sees it
      if ($test$plusargs("force_unknown")) begin
        $display("%s forcing req_ready unknown for one cycle", test);
        @(posedge clk);
        force dut.req_ready = 1'bx;
        @(posedge clk);
        release dut.req_ready;
        repeat (4) @(negedge clk);
      end
      $display("%s %0d L2 requests answered, wave returned", test, requests);
    end

    if (unknown_count > 0) begin
      fail($sformatf("%0d unknown control output samples after reset", unknown_count));
    end
    $display("%s result: 0 unknown control output samples", test);
    $display("%s PASS", test);
    $finish;
  end

endmodule
