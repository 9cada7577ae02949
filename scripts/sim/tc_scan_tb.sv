`timescale 1ns/1ps

module tc_scan_tb;
  import tc_pkg::*;

`ifdef TC_TOP
  localparam int CHAINS = SCAN_PORTS;
  localparam string LEVEL = "tc_top";
`else
  localparam int CHAINS = SLICE_SCAN_CHAINS;
  localparam string LEVEL = "tc_slice";
`endif
  localparam int MAX_CYCLES = 2048;
  localparam real PERIOD_NS = 10.0;

  logic               clk = 1'b0;
  logic               scan_en = 1'b1;
  logic               test_mode = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  // shift mode: every other input low, resets high, both clocks from the tester's 100 MHz
`ifdef TC_TOP
  tc_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .fab_clk(clk),
    .fab_rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_ready(),
    .req_lane_valid('0),
    .req_line('0),
    .req_word('0),
    .req_wave('0),
    .req_quad('0),
    .req_last(1'b0),
    .req_info('0),
    .ret_valid(),
    .ret_ready(1'b0),
    .ret_data(),
    .ret_lane_valid(),
    .ret_wave(),
    .ret_quad(),
    .ret_last(),
    .ret_info(),
    .l2_req_valid(),
    .l2_req_data(),
    .l2_req_credit(1'b0),
    .l2_fill_valid(1'b0),
    .l2_fill_id('0),
    .l2_fill_data('0),
    .l2_fill_credit(),
    .ahb_sel(1'b0),
    .ahb_addr('0),
    .ahb_trans('0),
    .ahb_write(1'b0),
    .ahb_size('0),
    .ahb_wdata('0),
    .ahb_ready(1'b1),
    .ahb_readyout(),
    .ahb_rdata(),
    .ahb_resp()
  );
`else
  tc_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lk_valid(1'b0),
    .lk_line('0),
    .lk_lanes('0),
    .lk_words('0),
    .lk_slot('0),
    .lk_credit(),
    .rt_valid(),
    .rt_slot(),
    .rt_lane_valid(),
    .rt_lane_num(),
    .rt_data(),
    .rt_credit(1'b0),
    .ms_valid(),
    .ms_entry(),
    .ms_line(),
    .ms_credit(1'b0),
    .fl_valid(1'b0),
    .fl_entry('0),
    .fl_data('0),
    .fl_credit(),
    .ctl_invalidate(1'b0),
    .ctl_idle(),
    .ctl_bist_start(1'b0),
    .ctl_bist_done(),
    .ctl_bist_fail(),
    .ctl_fill_error()
  );
`endif

  // expected length and inversion of each chain, from the traced map
  int expected_length [CHAINS];
  int expected_inversion [CHAINS];
  int longest = 0;

  task automatic read_map(input string path);
    int handle;
    int status;
    int chain;
    int length;
    int inversion;
    int count = 0;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
    end
    for (int index = 0; index < CHAINS; index++) begin
      expected_length[index] = -1;
    end
    while (!$feof(handle)) begin
      status = $fgets(line, handle);
      if (status == 0 || line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d", chain, length, inversion) != 3 || chain < 0 || chain >= CHAINS) begin
        fail($sformatf("unparsed line in %s: %s", path, line));
      end
      expected_length[chain] = length;
      expected_inversion[chain] = inversion;
      longest = length > longest ? length : longest;
      count++;
    end
    $fclose(handle);
    if (count != CHAINS) begin
      fail($sformatf("%s lists %0d chains, the %s netlist has %0d", path, count, LEVEL, CHAINS));
    end
  endtask

  task automatic fail(input string message);
    $display("SCAN FAIL %s", message);
    $finish;
  endtask

  // a pseudo-random stream for each chain, distinct between chains, so that a chain that is
  // cut, shortened, lengthened or joined to another shows in its output
  function automatic logic stream_bit(input int chain, input int cycle);
    logic [31:0] state;
    state = 32'h9e37_79b9 ^ (chain * 32'h85eb_ca6b) ^ (cycle * 32'hc2b2_ae35);
    state = state ^ (state >> 15);
    state = state * 32'h2c1b_3c6d;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  logic [CHAINS-1:0] sampled [MAX_CYCLES];
  int cycles;

  initial begin
    string map;
    static int failures = 0;
    int first_known;
    int length;
    int inversion;
    int mismatches;

    if (!$value$plusargs("map=%s", map)) begin
      fail("no +map=FILE given");
    end
    read_map(map);
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      fail($sformatf("chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES));
    end
    $display("SCAN %s, %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns", LEVEL, CHAINS, longest, cycles,
             PERIOD_NS);

    // Shift from a start in which every flop is unknown. The bit driven before edge 1 leaves a
    // chain of n flops after edge n, and from then on the stream follows it, inverted when n is odd.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, cycle);
      end
      @(negedge clk);
      sampled[cycle] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      // Icarus misreads $isunknown on a bit of an array word picked by variables, so the bit is
      // compared with both values instead
      first_known = -1;
      for (int cycle = 0; cycle < cycles && first_known < 0; cycle++) begin
        if (sampled[cycle][chain] === 1'b0 || sampled[cycle][chain] === 1'b1) begin
          first_known = cycle;
        end
      end
      if (first_known < 0) begin
        $display("SCAN FAIL chain %0d: scan_out[%0d] never known in %0d cycles", chain, chain, cycles);
        failures++;
        continue;
      end
      length = first_known + 1;
      inversion = sampled[first_known][chain] ^ stream_bit(chain, 0);
      mismatches = 0;
      for (int cycle = first_known; cycle < cycles; cycle++) begin
        if (sampled[cycle][chain] !== (stream_bit(chain, cycle - first_known) ^ inversion[0])) begin
          mismatches++;
        end
      end
      if (length != expected_length[chain] || inversion != expected_inversion[chain] || mismatches > 0) begin
        $display("SCAN FAIL chain %0d: %0d flops and inversion %0d expected, %0d flops and inversion %0d seen, %0d of %0d bits wrong",
                 chain, expected_length[chain], expected_inversion[chain], length, inversion, mismatches,
                 cycles - first_known);
        failures++;
      end else begin
        $display("SCAN chain %0d: %0d flops, inversion %0d, %0d bits shifted out", chain, length, inversion,
                 cycles - first_known);
      end
    end

    if (failures > 0) begin
      fail($sformatf("%0d of %0d chains", failures, CHAINS));
    end
    $display("SCAN result: %0d chains, longest %0d flops, every length and inversion as mapped", CHAINS, longest);
    $display("SCAN PASS");
    $finish;
  end

endmodule
