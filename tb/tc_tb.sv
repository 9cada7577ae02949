module tc_tb;

  import tc_pkg::*;
  import tc_tb_pkg::*;

  // reset lengths and limits of the specification
  localparam int CORE_RESET_MIN_CLK = 16;
  localparam int CORE_RESET_MIN_FAB = 8;
  localparam int FAB_RESET_MIN_FAB = 8;
  localparam int HIT_LATENCY_LIMIT = 16;
  // F 4 cycles after l2_fill_valid, V = F+4, first waiter granted in V+2, then a hit's last 9 cycles
  localparam int MISS_FILL_TO_RETURN = 19;
  localparam int BIST_CYCLE_LIMIT = 20000;
  localparam int BIST_MIN_CYCLES = 2 * (5120 + 2);
  localparam int BIST_IDLE_EXTRA = 80;
  localparam int FAB_PERIOD_PS = 2500;

  // generator modes
  localparam int GEN_WORKLOAD = 0;
  localparam int GEN_POOL = 1;
  localparam int LINES_MEAN_TWO = 0;
  localparam int LINES_FOUR = 1;
  localparam int LINES_ANY = 2;
  localparam int LINES_ONE = 3;
  localparam int LINES_TWO = 4;

  // return-ready modes
  localparam int RET_ALWAYS = 0;
  localparam int RET_RANDOM = 1;
  localparam int RET_STRETCH = 2;

  // fill order of the l2 model
  localparam int FILL_OLDEST = 0;
  localparam int FILL_RANDOM = 1;
  localparam int FILL_NEWEST = 2;

  // dut ports
  logic clk;
  logic rst_n;
  logic fab_clk;
  logic fab_rst_n;
  logic scan_en;
  logic test_mode;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;

  logic req_valid;
  logic req_ready;
  logic [3:0] req_lane_valid;
  logic [159:0] req_line;
  logic [7:0] req_word;
  logic [7:0] req_wave;
  logic [2:0] req_quad;
  logic req_last;
  logic [23:0] req_info;

  logic ret_valid;
  logic ret_ready;
  logic [511:0] ret_data;
  logic [3:0] ret_lane_valid;
  logic [7:0] ret_wave;
  logic [2:0] ret_quad;
  logic ret_last;
  logic [23:0] ret_info;

  logic l2_req_valid;
  logic [47:0] l2_req_data;
  logic l2_req_credit;
  logic l2_fill_valid;
  logic [7:0] l2_fill_id;
  logic [511:0] l2_fill_data;
  logic l2_fill_credit;

  logic ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic ahb_write;
  logic [2:0] ahb_size;
  logic [31:0] ahb_wdata;
  logic ahb_ready;
  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;

  tc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_lane_valid(req_lane_valid),
    .req_line(req_line),
    .req_word(req_word),
    .req_wave(req_wave),
    .req_quad(req_quad),
    .req_last(req_last),
    .req_info(req_info),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ret_data(ret_data),
    .ret_lane_valid(ret_lane_valid),
    .ret_wave(ret_wave),
    .ret_quad(ret_quad),
    .ret_last(ret_last),
    .ret_info(ret_info),
    .l2_req_valid(l2_req_valid),
    .l2_req_data(l2_req_data),
    .l2_req_credit(l2_req_credit),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_id(l2_fill_id),
    .l2_fill_data(l2_fill_data),
    .l2_fill_credit(l2_fill_credit),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp)
  );

  // run control
  string test_name = "";
  int seed = 1;
  real period_ns = 0.909;
  int errors = 0;
  int stop_cycle = 0;
  int unsigned cycle = 0;
  int unsigned fab_cycle = 0;
  int watchdog_cycles = 200000;
  bit run_over = 1'b0;
  bit keep_going = 1'b0;
  bit reset_timing_checked = 1'b1;
  string phase = "";

  // random states shared by several processes through inout task arguments
  // The simulator (5.046) turned rng_l2 and rng_ret into zeroed process-local copies, so no fill was ever
  // sent; marking the states public keeps them one variable.
  logic [63:0] rng_gen /*verilator public_flat_rw*/;
  logic [63:0] rng_l2 /*verilator public_flat_rw*/;
  logic [63:0] rng_ret /*verilator public_flat_rw*/;
  logic [63:0] rng_ahb /*verilator public_flat_rw*/;
  logic [63:0] rng_test /*verilator public_flat_rw*/;

  function automatic int unsigned roll(inout logic [63:0] state, input int unsigned range);
    logic [31:0] value;
    value = next_random(state);
    if (range == 0) begin
      return 0;
    end
    return value % range;
  endfunction

  function automatic bit chance(inout logic [63:0] state, input int unsigned permille);
    logic [31:0] value;
    value = next_random(state);
    return (value % 1000) < permille;
  endfunction

  function automatic logic [511:0] noise512(inout logic [63:0] state);
    logic [511:0] value;
    for (int part = 0; part < 16; part++) begin
      value[32*part +: 32] = next_random(state);
    end
    return value;
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 12) begin
      $display("BENCH FAIL at %0t (cycle %0d)%s: %s", $realtime, cycle, phase == "" ? "" : {" in ", phase}, message);
    end
    if (stop_cycle == 0 && !keep_going) begin
      stop_cycle = cycle + 40;
    end
  endfunction

  task automatic note(input string message);
    $display("note %0t (cycle %0d): %s", $realtime, cycle, message);
  endtask

  // clocks
  int clk_high_ps = 454;
  int clk_low_ps = 455;
  int fab_offset_ps = 0;
  bit clocks_on = 1'b0;

  initial begin
    clk = 1'b0;
    wait (clocks_on);
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    fab_clk = 1'b0;
    wait (clocks_on);
    #(fab_offset_ps * 1ps);
    forever begin
      fab_clk = 1'b1;
      #((FAB_PERIOD_PS / 2) * 1ps);
      fab_clk = 1'b0;
      #((FAB_PERIOD_PS - FAB_PERIOD_PS / 2) * 1ps);
    end
  end

  // request side state

  quad_t offer_queue[$];
  quad_t offer;
  bit offer_valid = 1'b0;
  bit offer_hold = 1'b0;
  bit offer_hold_any = 1'b0;
  int gap_left = 0;

  bit gen_enable = 1'b0;
  int gen_mode = GEN_POOL;
  int gen_lines = LINES_MEAN_TWO;
  int gen_wave_min = 8;
  int gen_wave_max = 8;
  int gen_invalid_permille = 0;
  int gen_empty_permille = 0;
  int gen_gap_permille = 0;
  int gen_gap_max = 4;
  bit gen_dup_tags = 1'b0;
  int gen_fresh_permille = 50;
  int gen_pending_permille = 50;
  int gen_near_permille = 0;
  logic [39:0] pool[$];

  int next_wave_index = 0;
  int mem_version = 0;

  // scoreboard
  quad_t wave_quads[256][8];
  int wave_count[256];
  bit wave_open[256];
  bit wave_closed[256];
  bit wave_seen[256];
  int wave_version[256];
  int wave_last_cycle[256];
  bit wave_measure[256];
  int wave_latency[256];
  int open_waves = 0;
  int accept_index = 0;
  int accepted_quads = 0;
  int returned_quads = 0;
  int returned_waves = 0;
  int latency_worst = 0;
  int latency_last = 0;
  int return_cycle_last = 0;
  bit measure_next_waves = 1'b0;

  bit ret_in_wave = 1'b0;
  int ret_index = 0;
  int ret_next = 0;
  bit ret_prev_valid = 1'b0;
  bit ret_prev_ready = 1'b0;
  logic [511:0] ret_prev_data;
  logic [3:0] ret_prev_lanes;
  logic [7:0] ret_prev_wave;
  logic [2:0] ret_prev_quad;
  logic ret_prev_last;
  logic [23:0] ret_prev_info;

  int ret_mode = RET_ALWAYS;
  int ret_permille = 1000;
  bit ret_force_low = 1'b0;
  int ret_stretch_left = 0;
  bit ret_stretch_low = 1'b0;
  int ret_stretch_max = 300;

  // workload statistics
  logic [39:0] hot_lines[$];
  logic [39:0] young_lines[$];
  int young_intro[$];
  int line_fill_cycle[logic [39:0]];
  int set_usage[4][64];
  int fresh_counter = 0;
  bit window_on = 1'b0;
  int window_quads = 0;
  int window_lookups = 0;
  int window_fresh = 0;
  int window_pending = 0;
  int window_requests = 0;
  int window_credit_wait = 0;
  int gen_fresh_flag[logic [39:0]];

  // l2 model
  bit l2_out_valid[256];
  logic [39:0] l2_out_line[256];
  int l2_out_due[256];
  int l2_out_order[256];
  int l2_order = 0;
  int block_req_credits = L2_REQUEST_CREDITS;
  int l2_fill_credits = L2_FILL_CREDITS;
  int credit_due[$];
  int l2_latency_min = 120;
  int l2_latency_max = 120;
  int l2_credit_delay_min = 0;
  int l2_credit_delay_max = 0;
  int l2_fill_order = FILL_OLDEST;
  bit l2_fill_hold = 1'b0;
  int l2_fill_budget = 0;
  int l2_fill_gap_permille = 0;
  bit bogus_fill_pending = 1'b0;
  logic [7:0] bogus_fill_id;
  int l2_requests = 0;
  int last_fill_id = 0;
  int last_fill_cycle = 0;
  int l2_fills = 0;
  int l2_outstanding = 0;
  bit expect_fill_error = 1'b0;
  bit single_request_check = 1'b0;
  int requested_lines[logic [39:0]];
  int line_requests[logic [39:0]];

  // range of fill-to-quad offsets reached by the waiter limit sweep
  int offset_low = 0;
  int offset_high = 0;

  // core reset tracking
  int l2_tail = 0;
  int core_rise_edges = 100;
  int core_skip = 0;
  bit core_armed = 1'b0;
  int core_reset_count = 0;

  // request generation

  function automatic logic [39:0] fresh_line(input int slice);
    int set;
    int tries;
    logic [31:0] tag;
    logic [39:0] line;
    tries = 0;
    set = roll(rng_gen, 64);
    while (set_usage[slice][set] >= WAYS && tries < 64) begin
      set = (set + 1) % 64;
      tries++;
    end
    if (set_usage[slice][set] >= WAYS) begin
      // every set is full: lines of this set may now be evicted
      for (int index = hot_lines.size() - 1; index >= 0; index--) begin
        if (hot_lines[index][1:0] == slice[1:0] && hot_lines[index][7:2] == set[5:0]) begin
          hot_lines.delete(index);
        end
      end
      set_usage[slice][set] = 0;
    end
    set_usage[slice][set]++;
    fresh_counter++;
    tag = scramble({32'(seed), 32'(fresh_counter)})[31:0];
    line = {tag, set[5:0], slice[1:0]};
    return line;
  endfunction

  function automatic void promote_young();
    for (int index = 0; index < young_lines.size(); index++) begin
      if (line_fill_cycle.exists(young_lines[index])) begin
        if (int'(cycle) - line_fill_cycle[young_lines[index]] > 40) begin
          hot_lines.push_back(young_lines[index]);
          young_lines.delete(index);
          young_intro.delete(index);
          index--;
        end
      end
    end
  endfunction

  function automatic bit line_in(input logic [39:0] line, input logic [39:0] list[4], input int count);
    for (int index = 0; index < count; index++) begin
      if (list[index] == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // one bit of a known line flipped, to test every address compare
  function automatic logic [39:0] near_line(input logic [39:0] line);
    logic [39:0] other;
    int position;
    other = line;
    position = roll(rng_gen, 40);
    other[position] = ~other[position];
    return other;
  endfunction

  function automatic logic [39:0] choose_line(input logic [39:0] taken[4], input int count);
    logic [39:0] line;
    int tries;
    for (tries = 0; tries < 20; tries++) begin
      if (gen_mode == GEN_WORKLOAD) begin
        int pick;
        pick = roll(rng_gen, 1000);
        if (hot_lines.size() == 0 || pick < gen_fresh_permille) begin
          line = fresh_line(roll(rng_gen, 4));
          young_lines.push_back(line);
          young_intro.push_back(int'(cycle));
          gen_fresh_flag[line] = 1;
        end else if (pick < gen_fresh_permille + gen_pending_permille) begin
          int candidates[$];
          for (int index = 0; index < young_lines.size(); index++) begin
            if (!line_fill_cycle.exists(young_lines[index]) && int'(cycle) - young_intro[index] <= 100 &&
                int'(cycle) - young_intro[index] >= 12) begin
              candidates.push_back(index);
            end
          end
          if (candidates.size() > 0) begin
            line = young_lines[candidates[roll(rng_gen, candidates.size())]];
            gen_fresh_flag[line] = 2;
          end else begin
            line = fresh_line(roll(rng_gen, 4));
            young_lines.push_back(line);
            young_intro.push_back(int'(cycle));
            gen_fresh_flag[line] = 1;
          end
        end else begin
          line = hot_lines[roll(rng_gen, hot_lines.size())];
        end
      end else begin
        if (pool.size() == 0) begin
          line = {next_random(rng_gen), next_random(rng_gen)};
        end else begin
          line = pool[roll(rng_gen, pool.size())];
          if (chance(rng_gen, gen_near_permille)) begin
            line = near_line(line);
          end
        end
      end
      if (!line_in(line, taken, count)) begin
        return line;
      end
    end
    return {next_random(rng_gen), next_random(rng_gen)};
  endfunction

  function automatic int lines_for_quad();
    int pick;
    case (gen_lines)
      LINES_FOUR: return 4;
      LINES_ONE: return 1;
      LINES_TWO: return 2;
      LINES_ANY: return 1 + roll(rng_gen, 4);
      default: begin
        // 35% one, 40% two, 15% three, 10% four: a mean of 2.0
        pick = roll(rng_gen, 100);
        if (pick < 35) return 1;
        if (pick < 75) return 2;
        if (pick < 90) return 3;
        return 4;
      end
    endcase
  endfunction

  // lanes take the given lines, every line at least one lane
  function automatic quad_t build_quad(input logic [39:0] lines[4], input int count, input logic [3:0] lanes);
    quad_t quad;
    int valid_lanes[$];
    quad = '0;
    quad.lanes = lanes;
    for (int lane = 0; lane < 4; lane++) begin
      quad.line[40*lane +: 40] = {next_random(rng_gen), next_random(rng_gen)};
      quad.word[2*lane +: 2] = roll(rng_gen, 4);
      if (lanes[lane]) begin
        valid_lanes.push_back(lane);
      end
    end
    for (int index = valid_lanes.size() - 1; index > 0; index--) begin
      int other;
      int keep;
      other = roll(rng_gen, index + 1);
      keep = valid_lanes[index];
      valid_lanes[index] = valid_lanes[other];
      valid_lanes[other] = keep;
    end
    for (int index = 0; index < valid_lanes.size(); index++) begin
      int which;
      which = (index < count) ? index : roll(rng_gen, count);
      quad.line[40*valid_lanes[index] +: 40] = lines[which];
    end
    return quad;
  endfunction

  function automatic int allocate_wave_index();
    int index;
    index = next_wave_index;
    next_wave_index = (next_wave_index + 1) % 256;
    if (wave_open[index]) begin
      fail($sformatf("bench: wave index %0d still open", index));
    end
    return index;
  endfunction

  function automatic void queue_wave(input quad_t quads[8], input int count);
    int index;
    logic [7:0] tag;
    logic [15:0] info_high;
    index = allocate_wave_index();
    tag = gen_dup_tags ? 8'(roll(rng_gen, 3)) : 8'(index);
    info_high = next_random(rng_gen);
    for (int quad_number = 0; quad_number < count; quad_number++) begin
      quad_t quad;
      quad = quads[quad_number];
      quad.wave = tag;
      quad.quad = quad_number[2:0];
      quad.last = (quad_number == count - 1);
      quad.info = (quad_number == 0) ? {info_high, index[7:0]} : 24'(next_random(rng_gen));
      offer_queue.push_back(quad);
    end
  endfunction

  function automatic void generate_wave();
    quad_t quads[8];
    int count;
    count = gen_wave_min + roll(rng_gen, gen_wave_max - gen_wave_min + 1);
    if (gen_mode == GEN_WORKLOAD) begin
      promote_young();
    end
    for (int quad_number = 0; quad_number < count; quad_number++) begin
      logic [39:0] lines[4];
      logic [3:0] lanes;
      int lines_wanted;
      int valid_count;
      lanes = 4'hf;
      if (chance(rng_gen, gen_empty_permille)) begin
        lanes = 4'h0;
      end else if (chance(rng_gen, gen_invalid_permille)) begin
        lanes = 4'(roll(rng_gen, 15) + 1);
      end
      valid_count = $countones(lanes);
      lines_wanted = lines_for_quad();
      if (lines_wanted > valid_count) begin
        lines_wanted = valid_count;
      end
      for (int index = 0; index < lines_wanted; index++) begin
        lines[index] = choose_line(lines, index);
      end
      quads[quad_number] = build_quad(lines, lines_wanted, lanes);
    end
    queue_wave(quads, count);
  endfunction

  // scoreboard

  function automatic int distinct_lines(input quad_t quad);
    logic [39:0] seen[4];
    int count;
    count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (quad.lanes[lane] && !line_in(quad.line[40*lane +: 40], seen, count)) begin
        seen[count] = quad.line[40*lane +: 40];
        count++;
      end
    end
    return count;
  endfunction

  function automatic void record_quad(input quad_t quad);
    int index;
    index = (quad.quad == 0) ? int'(quad.info[7:0]) : accept_index;
    if (quad.quad == 0) begin
      if (wave_open[index]) begin
        fail($sformatf("bench: wave %0d accepted twice", index));
      end
      wave_open[index] = 1'b1;
      wave_closed[index] = 1'b0;
      wave_seen[index] = 1'b0;
      wave_count[index] = 0;
      wave_version[index] = mem_version;
      wave_measure[index] = measure_next_waves;
      open_waves++;
      accept_index = index;
    end
    wave_quads[index][wave_count[index]] = quad;
    wave_count[index]++;
    if (quad.last) begin
      wave_closed[index] = 1'b1;
      wave_last_cycle[index] = int'(cycle);
    end
    accepted_quads++;
    if (window_on) begin
      window_quads++;
      window_lookups += distinct_lines(quad);
      for (int lane = 0; lane < 4; lane++) begin
        logic [39:0] line;
        line = quad.line[40*lane +: 40];
        if (quad.lanes[lane] && gen_fresh_flag.exists(line)) begin
          if (gen_fresh_flag[line] == 1) begin
            window_fresh++;
            gen_fresh_flag[line] = 3;
          end else if (gen_fresh_flag[line] == 2) begin
            window_pending++;
            gen_fresh_flag[line] = 3;
          end
        end
      end
    end
  endfunction

  task automatic compare_return(input int index, input int quad_number);
    quad_t quad;
    quad = wave_quads[index][quad_number];
    if (ret_lane_valid !== quad.lanes) begin
      fail($sformatf("wave %0d quad %0d: ret_lane_valid %b, expected %b", index, quad_number, ret_lane_valid, quad.lanes));
    end
    if (ret_wave !== quad.wave) begin
      fail($sformatf("wave %0d quad %0d: ret_wave %h, expected %h", index, quad_number, ret_wave, quad.wave));
    end
    if (ret_quad !== quad_number[2:0]) begin
      fail($sformatf("wave %0d: ret_quad %0d, expected %0d", index, ret_quad, quad_number));
    end
    if (ret_last !== (quad_number == wave_count[index] - 1)) begin
      fail($sformatf("wave %0d quad %0d: ret_last %b", index, quad_number, ret_last));
    end
    if (ret_info !== wave_quads[index][0].info) begin
      fail($sformatf("wave %0d quad %0d: ret_info %h, expected %h", index, quad_number, ret_info, wave_quads[index][0].info));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (quad.lanes[lane]) begin
        logic [127:0] expected;
        expected = texel(quad.line[40*lane +: 40], quad.word[2*lane +: 2], wave_version[index]);
        if (ret_data[128*lane +: 128] !== expected) begin
          fail($sformatf("wave %0d quad %0d lane %0d (line %h word %0d): data %h, expected %h", index, quad_number, lane,
                         quad.line[40*lane +: 40], quad.word[2*lane +: 2], ret_data[128*lane +: 128], expected));
        end
      end
    end
  endtask

  task automatic monitor_returns();
    int index;
    int quad_number;
    bit known;
    bit fresh;
    if (ret_in_wave && ret_prev_valid && ret_prev_ready && !ret_valid) begin
      fail($sformatf("wave %0d: ret_valid fell before quad %0d", ret_index, ret_next));
    end
    if (ret_valid) begin
      fresh = !ret_prev_valid || ret_prev_ready;
      if (!fresh) begin
        if (ret_data !== ret_prev_data || ret_lane_valid !== ret_prev_lanes || ret_wave !== ret_prev_wave ||
            ret_quad !== ret_prev_quad || ret_last !== ret_prev_last || ret_info !== ret_prev_info) begin
          fail("return outputs changed while ret_valid waited for ret_ready");
        end
      end
      known = 1'b1;
      if (ret_in_wave) begin
        index = ret_index;
        quad_number = ret_next;
      end else begin
        index = int'(ret_info[7:0]);
        quad_number = 0;
        if (!wave_open[index]) begin
          fail($sformatf("return of an unknown or already returned wave (info %h, wave %h, quad %0d)", ret_info, ret_wave, ret_quad));
          known = 1'b0;
        end else if (!wave_closed[index]) begin
          fail($sformatf("wave %0d returned before its last quad was accepted", index));
          known = 1'b0;
        end
      end
      if (known) begin
        if (fresh) begin
          compare_return(index, quad_number);
        end
        if (!wave_seen[index]) begin
          wave_seen[index] = 1'b1;
          wave_latency[index] = int'(cycle) - wave_last_cycle[index];
          latency_last = wave_latency[index];
          return_cycle_last = int'(cycle);
          if (wave_measure[index] && wave_latency[index] > latency_worst) begin
            latency_worst = wave_latency[index];
          end
        end
        if (ret_ready) begin
          returned_quads++;
          if (quad_number + 1 >= wave_count[index]) begin
            wave_open[index] = 1'b0;
            open_waves--;
            returned_waves++;
            ret_in_wave = 1'b0;
          end else begin
            ret_in_wave = 1'b1;
            ret_index = index;
            ret_next = quad_number + 1;
          end
        end
      end
    end
    ret_prev_valid = ret_valid;
    ret_prev_ready = ret_ready;
    ret_prev_data = ret_data;
    ret_prev_lanes = ret_lane_valid;
    ret_prev_wave = ret_wave;
    ret_prev_quad = ret_quad;
    ret_prev_last = ret_last;
    ret_prev_info = ret_info;
  endtask

  task automatic monitor_requests();
    if (req_valid && req_ready) begin
      if (!offer_valid) begin
        fail("bench: transfer without an offer");
      end else begin
        record_quad(offer);
        offer_valid = 1'b0;
      end
    end
  endtask

  // l2 model

  function automatic int l2_pick_fill();
    int best;
    int candidates[$];
    best = -1;
    for (int id = 0; id < 256; id++) begin
      if (l2_out_valid[id] && l2_out_due[id] <= int'(cycle)) begin
        candidates.push_back(id);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    if (l2_fill_order == FILL_RANDOM) begin
      return candidates[roll(rng_l2, candidates.size())];
    end
    best = candidates[0];
    foreach (candidates[index]) begin
      int id;
      id = candidates[index];
      if (l2_fill_order == FILL_OLDEST && l2_out_order[id] < l2_out_order[best]) begin
        best = id;
      end
      if (l2_fill_order == FILL_NEWEST && l2_out_order[id] > l2_out_order[best]) begin
        best = id;
      end
    end
    return best;
  endfunction

  task automatic l2_model();
    l2_observe();
    l2_drive();
  endtask

  task automatic l2_observe();
    logic [7:0] id;
    logic [39:0] line;

    // miss request
    if (l2_req_valid) begin
      id = l2_req_data[47:40];
      line = l2_req_data[39:0];
      if (block_req_credits <= 0) begin
        fail($sformatf("l2 request (id %h line %h) without a request credit", id, line));
      end else begin
        block_req_credits--;
      end
      if (l2_out_valid[id]) begin
        fail($sformatf("l2 request id %h reused while outstanding (line %h, outstanding line %h)", id, line, l2_out_line[id]));
      end
      for (int other = 0; other < 256; other++) begin
        if (l2_out_valid[other] && l2_out_line[other] == line) begin
          fail($sformatf("line %h requested again (id %h) while id %h is outstanding", line, id, other[7:0]));
        end
      end
      if (id[7:6] != line[1:0]) begin
        fail($sformatf("l2 request id %h names slice %0d for line %h of slice %0d", id, id[7:6], line, line[1:0]));
      end
      if (single_request_check) begin
        // no line is evicted in this run, so a second request means a hit was taken for a miss
        if (requested_lines.exists(line)) begin
          fail($sformatf("line %h requested from l2 a second time", line));
        end
        requested_lines[line] = 1;
      end
      if (id[5:0] >= MSHR_ENTRIES) begin
        fail($sformatf("l2 request id %h names entry %0d beyond the miss table", id, id[5:0]));
      end
      if (line_requests.exists(line)) begin
        line_requests[line]++;
      end else begin
        line_requests[line] = 1;
      end
      l2_out_valid[id] = 1'b1;
      l2_out_line[id] = line;
      l2_out_due[id] = int'(cycle) + l2_latency_min + roll(rng_l2, l2_latency_max - l2_latency_min + 1) - 1;
      l2_out_order[id] = l2_order;
      l2_order++;
      l2_outstanding++;
      l2_requests++;
      if (window_on) begin
        window_requests++;
      end
      credit_due.push_back(int'(cycle) + l2_credit_delay_min + roll(rng_l2, l2_credit_delay_max - l2_credit_delay_min + 1));
    end

    // credits seen by the block at this edge
    if (l2_req_credit) begin
      block_req_credits++;
      if (block_req_credits > L2_REQUEST_CREDITS) begin
        fail("bench: request credits beyond the start count");
      end
    end
    if (l2_fill_credit) begin
      if (l2_fill_credits >= L2_FILL_CREDITS) begin
        fail("l2_fill_credit returned with no fill in the block");
      end else begin
        l2_fill_credits++;
      end
    end
    if (window_on && block_req_credits == 0) begin
      window_credit_wait++;
    end
  endtask

  task automatic l2_drive();
    int fill_id;

    // request credit back when l2 takes the request
    if (credit_due.size() > 0 && credit_due[0] <= int'(cycle)) begin
      void'(credit_due.pop_front());
      l2_req_credit <= 1'b1;
    end else begin
      l2_req_credit <= 1'b0;
    end

    // fills
    fill_id = -1;
    if (l2_fill_credits > 0 && bogus_fill_pending) begin
      bogus_fill_pending = 1'b0;
      l2_fill_credits--;
      l2_fill_valid <= 1'b1;
      l2_fill_id <= bogus_fill_id;
      l2_fill_data <= noise512(rng_l2);
    end else begin
      if (l2_fill_credits > 0 && (!l2_fill_hold || l2_fill_budget > 0) && !chance(rng_l2, l2_fill_gap_permille)) begin
        fill_id = l2_pick_fill();
      end
      if (fill_id >= 0 && l2_fill_hold) begin
        l2_fill_budget--;
      end
      if (fill_id >= 0) begin
        l2_fill_credits--;
        l2_out_valid[fill_id] = 1'b0;
        l2_outstanding--;
        l2_fills++;
        last_fill_id = fill_id;
        last_fill_cycle = int'(cycle) + 1;
        line_fill_cycle[l2_out_line[fill_id]] = int'(cycle);
        l2_fill_valid <= 1'b1;
        l2_fill_id <= fill_id[7:0];
        l2_fill_data <= line_data(l2_out_line[fill_id], mem_version);
      end else begin
        l2_fill_valid <= 1'b0;
        l2_fill_id <= next_random(rng_l2);
        l2_fill_data <= noise512(rng_l2);
      end
    end
  endtask

  // l2 sends nothing for requests taken before a core reset
  function automatic void l2_reset();
    for (int id = 0; id < 256; id++) begin
      l2_out_valid[id] = 1'b0;
    end
    l2_outstanding = 0;
    credit_due.delete();
    block_req_credits = L2_REQUEST_CREDITS;
    l2_fill_credits = L2_FILL_CREDITS;
    bogus_fill_pending = 1'b0;
  endfunction

  // drivers

  task automatic drive_requests();
    if (!offer_valid && !offer_hold_any) begin
      if (offer_queue.size() == 0 && gen_enable && !offer_hold) begin
        generate_wave();
      end
      if (offer_queue.size() > 0) begin
        if (offer_queue[0].quad != 0) begin
          offer = offer_queue.pop_front();
          offer_valid = 1'b1;
        end else if (!offer_hold) begin
          if (gap_left > 0) begin
            gap_left--;
          end else if (chance(rng_gen, gen_gap_permille)) begin
            gap_left = roll(rng_gen, gen_gap_max);
          end else begin
            offer = offer_queue.pop_front();
            offer_valid = 1'b1;
          end
        end
      end
    end
    if (offer_valid) begin
      req_valid <= 1'b1;
      req_lane_valid <= offer.lanes;
      req_line <= offer.line;
      req_word <= offer.word;
      req_wave <= offer.wave;
      req_quad <= offer.quad;
      req_last <= offer.last;
      req_info <= offer.info;
    end else begin
      logic [511:0] noise;
      noise = noise512(rng_gen);
      req_valid <= 1'b0;
      req_lane_valid <= noise[3:0];
      req_line <= noise[199:40];
      req_word <= noise[207:200];
      req_wave <= noise[215:208];
      req_quad <= noise[218:216];
      req_last <= noise[219];
      req_info <= noise[247:224];
    end
  endtask

  task automatic drive_returns();
    logic ready;
    case (ret_mode)
      RET_RANDOM: ready = chance(rng_ret, ret_permille);
      RET_STRETCH: begin
        if (ret_stretch_left == 0) begin
          ret_stretch_low = chance(rng_ret, 400);
          ret_stretch_left = 1 + roll(rng_ret, ret_stretch_low ? ret_stretch_max : 60);
        end
        ret_stretch_left--;
        ready = !ret_stretch_low && chance(rng_ret, 800);
      end
      default: ready = 1'b1;
    endcase
    ret_ready <= ready && !ret_force_low;
  endtask

  // a core reset drops every wave in flight
  task automatic core_reset_drop();
    for (int index = 0; index < 256; index++) begin
      wave_open[index] = 1'b0;
    end
    open_waves = 0;
    ret_in_wave = 1'b0;
    ret_prev_valid = 1'b0;
    // the rest of a wave cut by the reset is not offered; a first quad still waiting is offered again with its wave
    if (offer_valid && offer.quad != 0) begin
      offer_valid = 1'b0;
    end
    if (!offer_valid) begin
      while (offer_queue.size() > 0 && offer_queue[0].quad != 0) begin
        void'(offer_queue.pop_front());
      end
    end
    l2_tail = roll(rng_l2, 12);
  endtask

  always @(posedge rst_n) begin
    core_rise_edges = 0;
  end

  always @(negedge rst_n) begin
    core_skip = 1;
    core_reset_count++;
    core_reset_drop();
  end

  task automatic check_core_known();
    if ($isunknown({req_ready, ret_valid, l2_req_valid, l2_fill_credit})) begin
      fail($sformatf("unknown control output: req_ready %b ret_valid %b l2_req_valid %b l2_fill_credit %b",
                     req_ready, ret_valid, l2_req_valid, l2_fill_credit));
    end
    if (ret_valid === 1'b1 && $isunknown({ret_lane_valid, ret_quad, ret_last})) begin
      fail("unknown return tag with ret_valid");
    end
    if (l2_req_valid === 1'b1 && $isunknown(l2_req_data)) begin
      fail("unknown l2_req_data with l2_req_valid");
    end
  endtask

  // scan enable
  // The functional and BIST constraints time the scan ports over the shift period, which holds
  // because no scan flop takes scan_in while scan_en stays low in every functional run.
  always @(posedge clk) begin
    if (scan_en !== 1'b0) begin
      fail("scan_en high in functional operation");
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n && core_rise_edges < 100) begin
      core_rise_edges++;
    end
    if (core_skip > 0) begin
      core_skip--;
      if (core_skip == 0) begin
        core_armed = 1'b1;
      end
      ret_prev_valid = 1'b0;
    end else if (core_armed) begin
      check_core_known();
      if (!rst_n) begin
        if (req_ready !== 1'b0 || ret_valid !== 1'b0 || l2_req_valid !== 1'b0 || l2_fill_credit !== 1'b0) begin
          fail($sformatf("outputs active during core reset: req_ready %b ret_valid %b l2_req_valid %b l2_fill_credit %b",
                         req_ready, ret_valid, l2_req_valid, l2_fill_credit));
        end
        ret_prev_valid = 1'b0;
      end else begin
        if (core_rise_edges <= 4 && req_ready !== 1'b0 && reset_timing_checked) begin
          fail($sformatf("req_ready high at edge %0d after the core reset", core_rise_edges));
        end
        if (core_rise_edges == 5 && req_ready !== 1'b1 && reset_timing_checked) begin
          fail("req_ready still low at edge 5 after the core reset");
        end
        monitor_requests();
        monitor_returns();
        l2_observe();
      end
    end

    // l2 port: silent from the 12th cycle after rst_n falls
    if (!core_armed) begin
      l2_req_credit <= 1'b0;
      l2_fill_valid <= 1'b0;
      l2_fill_id <= next_random(rng_l2);
      l2_fill_data <= noise512(rng_l2);
    end else if (rst_n || l2_tail > 0) begin
      l2_drive();
      if (!rst_n) begin
        l2_tail--;
        if (l2_tail == 0) begin
          l2_reset();
        end
      end
    end else begin
      l2_reset();
      l2_req_credit <= 1'b0;
      l2_fill_valid <= 1'b0;
      l2_fill_id <= next_random(rng_l2);
      l2_fill_data <= noise512(rng_l2);
    end
    drive_requests();
    drive_returns();
    if (stop_cycle != 0 && int'(cycle) >= stop_cycle) begin
      end_run();
    end
    if (int'(cycle) > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      end_run();
    end
  end

  // ahb master and bus

  ahb_op_t ahb_queue[$];
  int ahb_queue_seq[$];
  int ahb_seq = 0;
  ahb_result_t ahb_results[int];

  bit aph_valid = 1'b0;
  ahb_op_t aph_op;
  int aph_seq = 0;
  bit aph_tainted = 1'b0;
  bit dph_valid = 1'b0;
  ahb_op_t dph_op;
  int dph_seq = 0;
  int dph_cycles = 0;
  bit dph_tainted = 1'b0;
  bit dph_ours = 1'b0;
  logic other_ready = 1'b1;
  int fab_skip = 0;
  bit fab_armed = 1'b0;
  bit ahb_pause = 1'b0;
  int ahb_other_wait_permille = 300;

  // reset windows counted in fab edges
  int fab_rise_count = 100;
  int core_fab_fall_count = 100;
  int core_fab_rise_count = 100;

  // what the data phase in progress must show, taken at the end of its address phase
  bit dph_addressed = 1'b0;
  bit dph_reset_window = 1'b0;
  bit dph_control_write = 1'b0;
  bit dph_must_error = 1'b0;
  bit dph_after_fab_reset = 1'b0;
  int dph_expect_core_reset = 2;
  logic dph_prev_resp = 1'b0;

  assign ahb_ready = dph_ours ? ahb_readyout : other_ready;

  always @(negedge fab_rst_n) begin
    fab_skip = 1;
    aph_tainted = aph_valid;
    dph_tainted = dph_valid;
  end

  always @(posedge fab_rst_n) begin
    fab_rise_count = 0;
  end

  always @(negedge rst_n) begin
    core_fab_fall_count = 0;
  end

  always @(posedge rst_n) begin
    core_fab_rise_count = 0;
  end

  task automatic ahb_present(input bit valid, input ahb_op_t op);
    if (valid) begin
      ahb_sel <= op.ours;
      ahb_trans <= op.trans;
      ahb_addr <= op.addr;
      ahb_write <= op.write;
      ahb_size <= op.size;
    end else begin
      ahb_sel <= chance(rng_ahb, 200);
      ahb_trans <= 2'(roll(rng_ahb, 2));
      ahb_addr <= next_random(rng_ahb);
      ahb_write <= chance(rng_ahb, 500);
      ahb_size <= 3'(roll(rng_ahb, 3));
    end
  endtask

  function automatic bit covers_byte0(input ahb_op_t op);
    case (op.size)
      3'b000: return op.addr[1:0] == 2'b00;
      3'b001: return op.addr[1] == 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  // 0 or 1 when core in reset is known at this address phase, 2 when either is allowed
  function automatic int core_reset_expected();
    if (!reset_timing_checked) begin
      return 2;
    end
    if (fab_rise_count == 3) begin
      return 1;
    end
    if (fab_rise_count == 4) begin
      return 2;
    end
    if (!rst_n) begin
      return (core_fab_fall_count >= 3) ? 1 : (core_fab_fall_count <= 1) ? 0 : 2;
    end
    return (core_fab_rise_count <= 3) ? 1 : (core_fab_rise_count == 4) ? 2 : 0;
  endfunction

  task automatic ahb_take_address();
    dph_valid = 1'b1;
    dph_op = aph_op;
    dph_seq = aph_seq;
    dph_tainted = aph_tainted;
    dph_cycles = 0;
    dph_addressed = aph_op.ours && aph_op.trans[1];
    dph_reset_window = !fab_rst_n || fab_rise_count <= 2;
    dph_after_fab_reset = fab_rise_count == 3;
    dph_control_write = dph_addressed && aph_op.write && aph_op.addr[11:2] == 10'd1 && !dph_reset_window;
    dph_expect_core_reset = core_reset_expected();
    dph_must_error = dph_control_write && (dph_expect_core_reset == 1 ||
                     (covers_byte0(aph_op) && aph_op.wdata[1:0] == 2'b11));
    dph_prev_resp = 1'b0;
  endtask

  // response of the data phase in progress, one fab cycle at a time
  task automatic ahb_check_response();
    string what;
    what = $sformatf("ahb %s of %h (size %0d, trans %0d)", dph_op.write ? "write" : "read", dph_op.addr, dph_op.size, dph_op.trans);
    if (!dph_control_write) begin
      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
        fail($sformatf("%s: readyout %b resp %b, expected OKAY with no wait state", what, ahb_readyout, ahb_resp));
      end
    end else if (dph_cycles == 1) begin
      if (ahb_readyout !== 1'b0) begin
        fail($sformatf("%s: CONTROL write ended in its first data cycle (resp %b)", what, ahb_resp));
      end
    end else if (dph_prev_resp) begin
      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b1) begin
        fail($sformatf("%s: error response without its second cycle (readyout %b resp %b)", what, ahb_readyout, ahb_resp));
      end
    end else if (dph_cycles == 2) begin
      if (ahb_readyout === 1'b1 && ahb_resp !== 1'b0) begin
        fail($sformatf("%s: error response without its first cycle", what));
      end else if (ahb_readyout === 1'b0 && ahb_resp !== 1'b1) begin
        fail($sformatf("%s: second wait state", what));
      end else if (dph_must_error && ahb_readyout === 1'b1) begin
        fail($sformatf("%s: OKAY, expected ERROR (core in reset %0d, data %h)", what, dph_expect_core_reset, dph_op.wdata));
      end
    end else begin
      fail($sformatf("%s: data phase of %0d cycles", what, dph_cycles));
    end
    if (dph_cycles == 1 && dph_must_error && ahb_readyout === 1'b1) begin
      fail($sformatf("%s: OKAY, expected ERROR (core in reset %0d)", what, dph_expect_core_reset));
    end
    dph_prev_resp = ahb_resp;
  endtask

  task automatic ahb_check_read_data();
    string what;
    logic [9:0] register;
    what = $sformatf("ahb read of %h", dph_op.addr);
    register = dph_op.addr[11:2];
    if ($isunknown(ahb_rdata)) begin
      fail($sformatf("%s: unknown ahb_rdata", what));
    end else if (dph_reset_window) begin
      if (ahb_rdata !== 32'd0) begin
        fail($sformatf("%s in the fabric reset window: %h, expected 0", what, ahb_rdata));
      end
    end else if (register == 10'd0) begin
      if (ahb_rdata !== ID_VALUE) begin
        fail($sformatf("%s: ID %h", what, ahb_rdata));
      end
    end else if (register == 10'd2) begin
      if (ahb_rdata[31:5] !== 27'd0) begin
        fail($sformatf("%s: STATUS %h with unused bits set", what, ahb_rdata));
      end
      if (dph_expect_core_reset != 2 && ahb_rdata[STATUS_CORE_RESET] !== dph_expect_core_reset[0]) begin
        fail($sformatf("%s: STATUS %h, core in reset expected %0d", what, ahb_rdata, dph_expect_core_reset));
      end
      if (dph_after_fab_reset && !ahb_rdata[STATUS_BUSY]) begin
        fail($sformatf("%s: STATUS %h at edge 3 after the fabric reset, busy clear", what, ahb_rdata));
      end
      if (ahb_rdata[STATUS_DONE] && ahb_rdata[STATUS_ABORTED]) begin
        fail($sformatf("%s: STATUS %h, BIST done and aborted together", what, ahb_rdata));
      end
    end else if (register != 10'd3) begin
      if (ahb_rdata !== 32'd0) begin
        fail($sformatf("%s: %h, expected 0", what, ahb_rdata));
      end
    end
  endtask

  always @(posedge fab_clk) begin
    bit bus_ready;
    bit judge;
    fab_cycle = fab_cycle + 1;
    if (fab_rise_count < 100 && fab_rst_n) begin
      fab_rise_count++;
    end
    if (!rst_n && core_fab_fall_count < 100) begin
      core_fab_fall_count++;
    end
    if (rst_n && core_fab_rise_count < 100) begin
      core_fab_rise_count++;
    end
    judge = 1'b0;
    if (fab_skip > 0) begin
      fab_skip--;
      if (fab_skip == 0) begin
        fab_armed = 1'b1;
      end
    end else if (fab_armed) begin
      judge = 1'b1;
    end
    bus_ready = ahb_ready;

    if (!fab_armed) begin
      aph_valid = 1'b0;
      dph_valid = 1'b0;
      dph_ours <= 1'b0;
      other_ready <= 1'b1;
      ahb_present(1'b0, aph_op);
      ahb_wdata <= next_random(rng_ahb);
    end else begin
      if (judge && $isunknown({ahb_readyout, ahb_resp})) begin
        fail($sformatf("unknown ahb_readyout %b or ahb_resp %b", ahb_readyout, ahb_resp));
      end

      // data phase
      if (dph_valid) begin
        dph_cycles++;
        if (judge && !dph_tainted && dph_op.ours) begin
          ahb_check_response();
        end
        if (bus_ready) begin
          ahb_result_t result;
          result = '0;
          result.aborted = dph_tainted;
          result.resp = dph_op.ours ? ahb_resp : 1'b0;
          result.rdata = ahb_rdata;
          result.fab_cycle = fab_cycle;
          result.core_cycle = cycle;
          if (judge && !dph_tainted && dph_addressed && !dph_op.write) begin
            ahb_check_read_data();
          end
          ahb_results[dph_seq] = result;
          dph_valid = 1'b0;
        end else if (dph_cycles > 16) begin
          fail("ahb data phase longer than 16 cycles");
          dph_valid = 1'b0;
        end
      end else if (judge && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)) begin
        fail($sformatf("ahb slave not idle (readyout %b resp %b) with no transfer of its own", ahb_readyout, ahb_resp));
      end

      // address phase
      if (bus_ready) begin
        if (aph_valid) begin
          ahb_take_address();
          ahb_wdata <= aph_op.write ? aph_op.wdata : next_random(rng_ahb);
        end else begin
          ahb_wdata <= next_random(rng_ahb);
        end
        aph_valid = 1'b0;
        aph_tainted = 1'b0;
        if (ahb_queue.size() > 0 && !ahb_pause) begin
          aph_op = ahb_queue.pop_front();
          aph_seq = ahb_queue_seq.pop_front();
          aph_valid = 1'b1;
        end
        ahb_present(aph_valid, aph_op);
      end
      dph_ours <= dph_valid && dph_op.ours;
      other_ready <= (dph_valid && !dph_op.ours) ? !chance(rng_ahb, ahb_other_wait_permille) : 1'b1;
    end
  end

  int bist_cycles = 0;

  task automatic end_run();
    if (run_over) begin
      return;
    end
    run_over = 1'b1;
    $display("run %s seed %0d: %0d quads accepted, %0d returned, %0d waves, %0d l2 requests, %0d fills, %0d core cycles",
             test_name, seed, accepted_quads, returned_quads, returned_waves, l2_requests, l2_fills, cycle);
    if (errors != 0) begin
      $display("state at the end: req_valid %b req_ready %b ret_valid %b ret_ready %b, %0d waves open, %0d l2 requests outstanding, %0d request credits, %0d fill credits in l2",
               req_valid, req_ready, ret_valid, ret_ready, open_waves, l2_outstanding, block_req_credits, l2_fill_credits);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // test sequences; a class keeps them out of line, which keeps the build small
  class test_sequences;

    static task automatic ahb_issue(input ahb_op_t op, output int ticket);
      ticket = ahb_seq;
      ahb_seq++;
      ahb_queue.push_back(op);
      ahb_queue_seq.push_back(ticket);
    endtask

    static task automatic ahb_wait(input int ticket, output ahb_result_t result);
      int waited;
      waited = 0;
      while (!ahb_results.exists(ticket)) begin
        @(negedge fab_clk);
        waited++;
        if (waited > 2000) begin
          fail("ahb transfer never completed");
          result = '0;
          result.aborted = 1'b1;
          return;
        end
      end
      result = ahb_results[ticket];
      ahb_results.delete(ticket);
    endtask

    static function automatic ahb_op_t ahb_op(input logic write, input logic [11:0] addr, input logic [31:0] data);
      ahb_op_t op;
      op.ours = 1'b1;
      op.write = write;
      op.trans = 2'b10;
      op.addr = addr;
      op.wdata = data;
      return op;
    endfunction

    static task automatic bus_write(input logic [11:0] addr, input logic [31:0] data, output ahb_result_t result);
      int ticket;
      ahb_issue(ahb_op(1'b1, addr, data), ticket);
      ahb_wait(ticket, result);
    endtask

    static task automatic bus_write_queued(input logic [11:0] addr, input logic [31:0] data, inout int tickets[$]);
      int ticket;
      ahb_issue(ahb_op(1'b1, addr, data), ticket);
      tickets.push_back(ticket);
    endtask

    static task automatic bus_read(input logic [11:0] addr, output ahb_result_t result);
      int ticket;
      ahb_issue(ahb_op(1'b0, addr, next_random(rng_ahb)), ticket);
      ahb_wait(ticket, result);
    endtask

    static task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
      ahb_result_t result;
      bus_read(addr, result);
      if (result.aborted) begin
        fail($sformatf("%s: read of %h aborted", what, addr));
      end else if (result.resp !== 1'b0) begin
        fail($sformatf("%s: read of %h got an ERROR response", what, addr));
      end else if ((result.rdata & mask) !== (expected & mask)) begin
        fail($sformatf("%s: read of %h gave %h, expected %h (mask %h)", what, addr, result.rdata, expected, mask));
      end
    endtask

    static task automatic core_cycles(input int count);
      repeat (count) @(negedge clk);
    endtask

    static task automatic fab_cycles(input int count);
      repeat (count) @(negedge fab_clk);
    endtask

    // random phase inside the clock cycle, away from both edges
    static task automatic random_phase_core();
      @(posedge clk);
      #((30 + roll(rng_test, clk_high_ps + clk_low_ps - 60)) * 1ps);
    endtask

    static task automatic random_phase_fab();
      @(posedge fab_clk);
      #((30 + roll(rng_test, FAB_PERIOD_PS - 60)) * 1ps);
    endtask

    // core reset held for at least the minimum of both clocks
    static task automatic core_reset_pulse(input int extra_ns);
      int clk_edges;
      int fab_edges;
      rst_n = 1'b0;
      clk_edges = 0;
      fab_edges = 0;
      fork
        begin
          while (clk_edges < CORE_RESET_MIN_CLK) begin
            @(posedge clk);
            clk_edges++;
          end
        end
        begin
          while (fab_edges < CORE_RESET_MIN_FAB) begin
            @(posedge fab_clk);
            fab_edges++;
          end
        end
      join
      #((1 + roll(rng_test, 200) + extra_ns * 1000) * 1ps);
      rst_n = 1'b1;
    endtask

    static task automatic fab_reset_pulse(input int extra_ns);
      int fab_edges;
      fab_rst_n = 1'b0;
      fab_edges = 0;
      while (fab_edges < FAB_RESET_MIN_FAB) begin
        @(posedge fab_clk);
        fab_edges++;
      end
      #((1 + roll(rng_test, 200) + extra_ns * 1000) * 1ps);
      fab_rst_n = 1'b1;
    endtask

    static task automatic power_on_reset();
      #((300 + roll(rng_test, 500)) * 1ps);
      fork
        begin
          core_reset_pulse(roll(rng_test, 20));
        end
        begin
          #((roll(rng_test, 3000)) * 1ps);
          fab_reset_pulse(roll(rng_test, 20));
        end
      join
      core_cycles(4);
      fab_cycles(6);
    endtask

    static function automatic void dump_open_waves();
      int shown;
      shown = 0;
      for (int index = 0; index < 256 && shown < 6; index++) begin
        if (wave_open[index]) begin
          string lines;
          lines = "";
          for (int quad_number = 0; quad_number < wave_count[index]; quad_number++) begin
            quad_t quad;
            quad = wave_quads[index][quad_number];
            lines = {lines, $sformatf(" q%0d:%b", quad_number, quad.lanes)};
            for (int lane = 0; lane < 4; lane++) begin
              if (quad.lanes[lane]) begin
                lines = {lines, $sformatf(" %h/%0d", quad.line[40*lane +: 40], quad.word[2*lane +: 2])};
              end
            end
          end
          $display("  open wave %0d (tag %h, %0d quads%s, last accepted at cycle %0d):%s", index, wave_quads[index][0].wave,
                   wave_count[index], wave_closed[index] ? ", closed" : "", wave_last_cycle[index], lines);
          shown++;
        end
      end
    endfunction

    static task automatic wait_until_drained(input int limit, input string what);
      int waited;
      waited = 0;
      while ((offer_queue.size() > 0 || offer_valid || open_waves > 0) && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("%s: not drained after %0d cycles (%0d waves open, %0d quads queued, %0d l2 requests outstanding)",
                       what, limit, open_waves, offer_queue.size() + offer_valid, l2_outstanding));
        dump_open_waves();
      end
    endtask

    static task automatic drain(input int limit, input string what);
      gen_enable = 1'b0;
      wait_until_drained(limit, what);
    endtask

    static function automatic void queue_lines_wave(input logic [39:0] lines[$], input int lanes_per_line);
      quad_t quads[8];
      int count;
      int position;
      count = 0;
      position = 0;
      while (position < lines.size() && count < 8) begin
        logic [39:0] group[4];
        int group_count;
        group_count = 0;
        while (group_count < 4 / lanes_per_line && position < lines.size()) begin
          group[group_count] = lines[position];
          group_count++;
          position++;
        end
        quads[count] = build_quad(group, group_count, 4'hf);
        count++;
      end
      queue_wave(quads, count);
    endfunction

    // bring lines in through misses, four lines a quad
    static task automatic load_lines(input logic [39:0] lines[$], input string what);
      logic [39:0] chunk[$];
      for (int index = 0; index < lines.size(); index++) begin
        chunk.push_back(lines[index]);
        if (chunk.size() == 32 || index == lines.size() - 1) begin
          queue_lines_wave(chunk, 1);
          chunk.delete();
        end
      end
      wait_until_drained(20000, what);
    endtask

    static task automatic status_read(output logic [31:0] status);
      ahb_result_t result;
      bus_read(ADDR_STATUS, result);
      if (result.aborted || result.resp) begin
        fail("STATUS read failed");
      end
      status = result.rdata;
      if (status[31:5] !== 27'd0) begin
        fail($sformatf("STATUS reserved bits set: %h", status));
      end
    endtask

    // a command write; returns its response
    static task automatic command(input logic [31:0] value, output logic response, output int unsigned write_cycle);
      ahb_result_t result;
      bus_write(ADDR_CONTROL, value, result);
      if (result.aborted) begin
        fail("CONTROL write aborted");
      end
      response = result.resp;
      write_cycle = result.core_cycle;
    endtask

    // back-to-back STATUS reads until done or aborted (until_done) or until busy is clear
    static task automatic poll_status(input int limit_fab, input bit until_done, output logic [31:0] status,
                                      output int unsigned at_cycle, output int unsigned at_fab);
      int tickets[$];
      int ticket;
      int started;
      bit met;
      ahb_result_t result;
      started = int'(fab_cycle);
      met = 1'b0;
      status = '0;
      at_cycle = 0;
      at_fab = 0;
      for (int index = 0; index < 2; index++) begin
        ahb_issue(ahb_op(1'b0, ADDR_STATUS, 32'd0), ticket);
        tickets.push_back(ticket);
      end
      while (tickets.size() > 0) begin
        ahb_wait(tickets.pop_front(), result);
        if (met) begin
          continue;
        end
        if (result.aborted || result.resp) begin
          fail("STATUS poll aborted or got an ERROR response");
          met = 1'b1;
          continue;
        end
        status = result.rdata;
        at_cycle = result.core_cycle;
        at_fab = result.fab_cycle;
        if (until_done) begin
          met = status[STATUS_DONE] || status[STATUS_ABORTED];
          if (!met && !status[STATUS_BUSY]) begin
            fail($sformatf("STATUS %h while a BIST runs: neither busy nor done", status));
            met = 1'b1;
          end
        end else begin
          met = !status[STATUS_BUSY];
        end
        if (!met && int'(fab_cycle) - started > limit_fab) begin
          fail($sformatf("STATUS %h: %s within %0d fab cycles", status, until_done ? "BIST never done" : "busy never cleared",
                         limit_fab));
          met = 1'b1;
        end
        if (!met) begin
          ahb_issue(ahb_op(1'b0, ADDR_STATUS, 32'd0), ticket);
          tickets.push_back(ticket);
        end
      end
    endtask

    static task automatic wait_not_busy(input int limit_fab, output logic [31:0] status);
      int unsigned at_cycle;
      int unsigned at_fab;
      poll_status(limit_fab, 1'b0, status, at_cycle, at_fab);
    endtask

    // runs a bist from the ahb port and checks its result
    static task automatic run_bist(input logic [31:0] expected_result, input bit idle, input string what);
      logic response;
      int unsigned write_cycle;
      int unsigned done_cycle;
      int unsigned done_fab;
      logic [31:0] status;
      command(32'h2, response, write_cycle);
      if (response !== 1'b0) begin
        fail($sformatf("%s: BIST start got an ERROR response", what));
        return;
      end
      poll_status(3 * BIST_CYCLE_LIMIT / 2, 1'b1, status, done_cycle, done_fab);
      bist_cycles = int'(done_cycle) - int'(write_cycle);
      if (!status[STATUS_DONE] || status[STATUS_ABORTED]) begin
        fail($sformatf("%s: STATUS %h at the end of BIST", what, status));
      end
      if (bist_cycles < BIST_MIN_CYCLES) begin
        fail($sformatf("%s: BIST done after %0d core cycles, shorter than March C- on every macro (%0d)", what, bist_cycles,
                       BIST_MIN_CYCLES));
      end
      if (idle && bist_cycles > BIST_MIN_CYCLES + BIST_IDLE_EXTRA) begin
        fail($sformatf("%s: BIST on an idle block took %0d core cycles, expected at most %0d", what, bist_cycles,
                       BIST_MIN_CYCLES + BIST_IDLE_EXTRA));
      end
      wait_not_busy(100, status);
      if ((status & ~32'h10) !== 32'h2) begin
        fail($sformatf("%s: STATUS %h after BIST, expected done alone", what, status));
      end
      read_expect(ADDR_RESULT, expected_result, 32'hffff_ffff, what);
      note($sformatf("%s: BIST done %0d core cycles after the start write", what, bist_cycles));
    endtask

    // the register file seen from the ahb port
    static task automatic register_checks(input string what);
      ahb_result_t result;
      read_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, what);
      read_expect(ADDR_CONTROL, 32'h0, 32'hffff_ffff, what);
      for (int probe = 0; probe < 3; probe++) begin
        logic [11:0] addr;
        addr = {8'(1 + roll(rng_test, 255)), 4'h0} | 12'(roll(rng_test, 4) << 2);
        read_expect(addr, 32'h0, 32'hffff_ffff, $sformatf("%s, unmapped %h", what, addr));
      end
      bus_write(ADDR_ID, next_random(rng_test), result);
      if (result.resp) begin
        fail($sformatf("%s: write to ID got an ERROR response", what));
      end
      bus_write(ADDR_STATUS, next_random(rng_test), result);
      bus_write(ADDR_RESULT, next_random(rng_test), result);
      read_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, what);
    endtask

    // final state every run must reach
    static task automatic final_checks();
      logic [31:0] status;
      drain(30000, "final drain");
      core_cycles(20);
      if (l2_outstanding != 0) begin
        fail($sformatf("%0d l2 requests never answered by the bench", l2_outstanding));
      end
      if (l2_fill_credits != L2_FILL_CREDITS) begin
        fail($sformatf("fill credits not returned: l2 holds %0d of %0d", l2_fill_credits, L2_FILL_CREDITS));
      end
      if (block_req_credits != L2_REQUEST_CREDITS) begin
        fail($sformatf("bench: request credits %0d at the end", block_req_credits));
      end
      if (ret_valid !== 1'b0) begin
        fail("ret_valid high with nothing accepted");
      end
      status_read(status);
      if (status[STATUS_BUSY] || status[STATUS_CORE_RESET]) begin
        fail($sformatf("STATUS %h at the end: busy or core in reset", status));
      end
      if (status[STATUS_FILL_ERROR] !== expect_fill_error) begin
        fail($sformatf("STATUS fill error %b, expected %b", status[STATUS_FILL_ERROR], expect_fill_error));
      end
      register_checks("final registers");
    endtask

    static function automatic logic [39:0] make_line(input int slice, input int set, input logic [31:0] tag);
      return {tag, set[5:0], slice[1:0]};
    endfunction

    static function automatic logic [31:0] random_tag();
      return next_random(rng_test);
    endfunction

    static task automatic check_no_requests(input int requests_before, input string what);
      if (l2_requests != requests_before) begin
        fail($sformatf("%s: %0d l2 requests for lines that should hit", what, l2_requests - requests_before));
      end
    endtask

    // a line pool spread over every slice, with some sets holding more lines than ways
    static function automatic void make_pool(input int count, input int sets, input int near_permille);
      pool.delete();
      for (int index = 0; index < count; index++) begin
        logic [39:0] line;
        line = make_line(roll(rng_test, 4), roll(rng_test, sets), random_tag());
        if (index > 0 && chance(rng_test, near_permille)) begin
          line = near_line(pool[roll(rng_test, pool.size())]);
        end
        pool.push_back(line);
      end
    endfunction

    static task automatic random_traffic_setup(input int ret_ready_permille);
      gen_mode = GEN_POOL;
      gen_lines = LINES_ANY;
      gen_wave_min = 1;
      gen_wave_max = 8;
      gen_invalid_permille = 150;
      gen_empty_permille = 20;
      gen_gap_permille = 100;
      gen_gap_max = 6;
      gen_near_permille = 30;
      l2_latency_min = 20;
      l2_latency_max = 160;
      l2_credit_delay_min = 0;
      l2_credit_delay_max = 6;
      l2_fill_order = FILL_RANDOM;
      l2_fill_gap_permille = 100;
      ret_mode = RET_RANDOM;
      ret_permille = ret_ready_permille;
    endtask

    // cache the pool, change the l2 content, invalidate and check that the new data is seen
    static task automatic invalidate_and_check(input string what);
      logic response;
      int unsigned write_cycle;
      logic [31:0] status;
      int requests_before;
      mem_version++;
      command(32'h1, response, write_cycle);
      while (response) begin
        fab_cycles(4);
        command(32'h1, response, write_cycle);
      end
      wait_not_busy(2000, status);
      requests_before = l2_requests;
      load_lines(pool, what);
      if (l2_requests - requests_before != pool.size()) begin
        fail($sformatf("%s: %0d of %0d lines fetched again after the invalidate", what, l2_requests - requests_before, pool.size()));
      end
    endtask

    static task automatic test_workload(input bit four_lines);
      logic [39:0] warm[$];
      int window;
      int start_cycle;
      real start_ns;
      int rate;
      int miss_permille;
      int hit_rate;
      gen_mode = GEN_WORKLOAD;
      gen_lines = four_lines ? LINES_FOUR : LINES_MEAN_TWO;
      gen_wave_min = 8;
      gen_wave_max = 8;
      gen_fresh_permille = 50;
      gen_pending_permille = 50;
      l2_latency_min = 120;
      l2_latency_max = 120;
      l2_credit_delay_min = 0;
      l2_credit_delay_max = 0;
      l2_fill_order = FILL_OLDEST;
      ret_mode = RET_ALWAYS;
      single_request_check = 1'b1;

      // one line in every set of every slice
      for (int set = 0; set < 64; set++) begin
        for (int slice = 0; slice < 4; slice++) begin
          warm.push_back(make_line(slice, set, random_tag()));
          set_usage[slice][set] = 1;
        end
      end
      load_lines(warm, "workload warm-up");
      foreach (warm[index]) begin
        hot_lines.push_back(warm[index]);
      end

      // hits alone, two lines a quad
      gen_fresh_permille = 0;
      gen_pending_permille = 0;
      gen_lines = LINES_TWO;
      gen_enable = 1'b1;
      core_cycles(300);
      window_quads = 0;
      window_on = 1'b1;
      core_cycles(1000);
      window_on = 1'b0;
      hit_rate = window_quads;
      if (l2_requests != warm.size()) begin
        fail($sformatf("hit-only phase: %0d l2 requests", l2_requests - warm.size()));
      end
      $display("workload hit-only phase: %0d quads a kilocycle", hit_rate);
      window_quads = 0;
      window_lookups = 0;

      gen_fresh_permille = 50;
      gen_pending_permille = 50;
      gen_lines = four_lines ? LINES_FOUR : LINES_MEAN_TWO;
      core_cycles(600);
      window = 3000;
      start_cycle = int'(cycle);
      start_ns = $realtime / 1ns;
      window_on = 1'b1;
      core_cycles(window);
      window_on = 1'b0;
      rate = window_quads * 1000 / window;
      miss_permille = (window_lookups == 0) ? 0 : (window_fresh + window_pending) * 1000 / window_lookups;
      $display("workload window: cycles %0d to %0d, %0d quads, %0d line lookups (%0d.%02d a quad)", start_cycle,
               start_cycle + window, window_quads, window_lookups, window_lookups / (window_quads == 0 ? 1 : window_quads),
               (window_lookups * 100 / (window_quads == 0 ? 1 : window_quads)) % 100);
      $display("workload misses: %0d new lines, %0d to pending lines, %0d l2 requests, miss rate %0d permille",
               window_fresh, window_pending, window_requests, miss_permille);
      $display("workload: %0d cycles in which the block held no request credit", window_credit_wait);
      drain(30000, "workload drain");
      if (four_lines) begin
        $display("FIGURE quads_per_kcycle_four_lines %0d", rate);
      end else begin
        $display("FIGURE quads_per_kcycle %0d", rate);
        $display("FIGURE quads_per_kcycle_hits %0d", hit_rate);
        $display("FIGURE miss_rate_permille %0d", miss_permille);
        $display("FIGURE credit_wait_cycles %0d", window_credit_wait);
        $display("FIGURE workload_start_ns %0d", $rtoi(start_ns));
        $display("FIGURE workload_end_ns %0d", $rtoi(start_ns) + $rtoi(window * period_ns));
      end
    endtask

    // one wave of hits on an idle block: 14 cycles, 15 when a line of the last quad serves three or four lanes,
    // and one more for each further line of the last quad in the slice that holds most of its lines
    static task automatic latency_case(input quad_t quads[8], input int count, input string what);
      int expected;
      int shared;
      quad_t last;
      last = quads[count - 1];
      expected = 14;
      shared = 0;
      for (int slice_index = 0; slice_index < 4; slice_index++) begin
        int distinct;
        distinct = 0;
        for (int lane = 0; lane < 4; lane++) begin
          bit first;
          first = last.lanes[lane] && last.line[40*lane +: 2] == 2'(slice_index);
          for (int other = 0; other < lane; other++) begin
            if (last.lanes[other] && last.line[40*other +: 40] == last.line[40*lane +: 40]) begin
              first = 1'b0;
            end
          end
          if (first) begin
            distinct++;
          end
        end
        if (distinct - 1 > shared) begin
          shared = distinct - 1;
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        int served;
        served = 0;
        for (int other = 0; other < 4; other++) begin
          if (last.lanes[lane] && last.lanes[other] && last.line[40*other +: 40] == last.line[40*lane +: 40]) begin
            served++;
          end
        end
        if (served >= 3) begin
          expected = 15;
        end
      end
      expected += shared;
      queue_wave(quads, count);
      wait_until_drained(3000, what);
      $display("latency %s: %0d cycles", what, latency_last);
      if (latency_last != expected) begin
        fail($sformatf("hit latency of %s: %0d cycles, expected %0d", what, latency_last, expected));
      end
      core_cycles(25);
    endtask

    static function automatic quad_t mapped_quad(input logic [39:0] group[4], input int map[4], input logic [3:0] lanes);
      quad_t quad;
      logic [39:0] none[4];
      none = '{default: '0};
      quad = build_quad(none, 0, 4'h0);
      quad.lanes = lanes;
      for (int lane = 0; lane < 4; lane++) begin
        if (lanes[lane]) begin
          quad.line[40*lane +: 40] = group[map[lane]];
        end
      end
      return quad;
    endfunction

    static task automatic test_latency();
      logic [39:0] lines[4][$];
      logic [39:0] all[$];
      logic [39:0] group[4];
      int map[4];
      int requests_before;
      int slice;
      quad_t quads[8];
      for (int slice_index = 0; slice_index < 4; slice_index++) begin
        for (int index = 0; index < 8; index++) begin
          lines[slice_index].push_back(make_line(slice_index, index * 7 + 3, random_tag()));
        end
      end
      for (int index = 0; index < 8; index++) begin
        for (int slice_index = 0; slice_index < 4; slice_index++) begin
          all.push_back(lines[slice_index][index]);
        end
      end
      load_lines(all, "latency warm-up");
      core_cycles(40);
      requests_before = l2_requests;
      measure_next_waves = 1'b1;

      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        slice = roll(rng_test, 4);
        group[0] = lines[slice][roll(rng_test, 8)];
        map = '{0, 0, 0, 0};
        quads[0] = mapped_quad(group, map, 4'(1 << roll(rng_test, 4)));
        latency_case(quads, 1, "one line, one lane");
        quads[0] = mapped_quad(group, map, 4'b0101 << roll(rng_test, 2));
        latency_case(quads, 1, "one line, two lanes");
        quads[0] = mapped_quad(group, map, ~(4'(1 << roll(rng_test, 4))));
        latency_case(quads, 1, "one line, three lanes");
        quads[0] = mapped_quad(group, map, 4'hf);
        latency_case(quads, 1, "one line, four lanes");
        for (int lane = 0; lane < 4; lane++) begin
          group[lane] = lines[(slice + lane) % 4][roll(rng_test, 8)];
        end
        map = '{0, 1, 2, 3};
        quads[0] = mapped_quad(group, map, 4'hf);
        latency_case(quads, 1, "four lines on four slices");

        // lines that share a slice are looked up one a cycle, which is contention, so these waves stay out of the figure
        measure_next_waves = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          group[lane] = lines[slice][2 * lane];
        end
        quads[0] = mapped_quad(group, map, 4'hf);
        latency_case(quads, 1, "four lines on one slice");
        quads[0] = mapped_quad(group, map, 4'h7);
        latency_case(quads, 1, "three lines on one slice");
        map = '{0, 0, 0, 1};
        quads[0] = mapped_quad(group, map, 4'hf);
        latency_case(quads, 1, "two lines on one slice, one of three lanes");
        measure_next_waves = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
          group[lane] = lines[(slice + lane) % 4][roll(rng_test, 8)];
        end
        map = '{0, 1, 2, 3};

        map = '{0, 1, 0, 1};
        quads[0] = mapped_quad(group, map, 4'hf);
        latency_case(quads, 1, "two lines of two lanes");
        map = '{1, 0, 1, 1};
        quads[0] = mapped_quad(group, map, 4'hf);
        latency_case(quads, 1, "two lines, one of three lanes");

        for (int quad_number = 0; quad_number < 8; quad_number++) begin
          for (int lane = 0; lane < 4; lane++) begin
            group[lane] = lines[lane][roll(rng_test, 8)];
          end
          map = '{0, 1, 2, 3};
          quads[quad_number] = mapped_quad(group, map, 4'hf);
        end
        latency_case(quads, 8, "8-quad wave, four lines a quad");
        for (int quad_number = 0; quad_number < 8; quad_number++) begin
          group[0] = lines[quad_number % 4][roll(rng_test, 8)];
          map = '{0, 0, 0, 0};
          quads[quad_number] = mapped_quad(group, map, 4'hf);
        end
        latency_case(quads, 8, "8-quad wave, one line of four lanes a quad");
        for (int quad_number = 0; quad_number < 8; quad_number++) begin
          group[0] = lines[2 * (quad_number % 2)][roll(rng_test, 8)];
          group[1] = lines[2 * (quad_number % 2) + 1][roll(rng_test, 8)];
          map = '{0, 0, 1, 1};
          quads[quad_number] = mapped_quad(group, map, 4'hf);
        end
        latency_case(quads, 8, "8-quad wave, two lines of two lanes a quad");
      end
      check_no_requests(requests_before, "latency");
      measure_next_waves = 1'b0;

      // one missing line on an idle block, from the fill to the return
      for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        logic [39:0] group[4];
        int map[4];
        quad_t quads[8];
        int fill_to_return;
        group[0] = make_line(repeat_index, roll(rng_test, 64), random_tag());
        map = '{0, 0, 0, 0};
        quads[0] = mapped_quad(group, map, 4'(1 << roll(rng_test, 4)));
        queue_wave(quads, 1);
        wait_until_drained(3000, "one miss on an idle block");
        fill_to_return = return_cycle_last - last_fill_cycle;
        $display("miss on slice %0d: ret_valid %0d cycles after l2_fill_valid", repeat_index, fill_to_return);
        if (fill_to_return != MISS_FILL_TO_RETURN) begin
          fail($sformatf("miss on slice %0d of an idle block: ret_valid %0d cycles after l2_fill_valid, expected %0d",
                         repeat_index, fill_to_return, MISS_FILL_TO_RETURN));
        end
        core_cycles(25);
      end
      $display("FIGURE hit_latency_cycles %0d", latency_worst);
      if (latency_worst > HIT_LATENCY_LIMIT) begin
        fail($sformatf("hit latency %0d cycles, beyond the limit of %0d", latency_worst, HIT_LATENCY_LIMIT));
      end
    endtask

    static task automatic test_bist();
      ahb_result_t result;
      ahb_op_t op;
      int ticket;
      logic [31:0] status;
      logic response;
      int unsigned write_cycle;
      int requests_before;

      register_checks("registers after reset");
      read_expect(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS after reset");
      read_expect(ADDR_RESULT, 32'h0, 32'hffff_ffff, "BIST_RESULT after reset");

      // both command bits at once
      bus_write(ADDR_CONTROL, 32'h3 | (next_random(rng_test) & 32'hffff_fffc), result);
      if (!result.resp) begin
        fail("CONTROL write with both bits set got an OKAY response");
      end

      // transfers that start nothing: another slave, idle and busy, no command bit, byte 0 not covered
      op = ahb_op(1'b1, ADDR_CONTROL, 32'h2);
      op.ours = 1'b0;
      ahb_issue(op, ticket);
      op.ours = 1'b1;
      op.trans = 2'b00;
      ahb_issue(op, ticket);
      op.trans = 2'b01;
      ahb_issue(op, ticket);
      op = ahb_op(1'b1, ADDR_CONTROL, next_random(rng_test) & 32'hffff_fffc);
      ahb_issue(op, ticket);
      op = ahb_op(1'b1, ADDR_CONTROL | 12'h1, 32'h0000_0202);
      op.size = 3'b000;
      ahb_issue(op, ticket);
      op = ahb_op(1'b1, ADDR_CONTROL | 12'h2, 32'h0002_0002);
      op.size = 3'b001;
      ahb_issue(op, ticket);
      op = ahb_op(1'b0, ADDR_STATUS, 32'h0);
      op.size = 3'b000;
      ahb_issue(op, ticket);
      ahb_wait(ticket, result);
      if (result.rdata !== 32'h0) begin
        fail($sformatf("byte read of STATUS gave %h", result.rdata));
      end
      fab_cycles(40);
      read_expect(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS after transfers that start nothing");

      // traffic before, so the bist must clear the cache
      make_pool(24, 64, 0);
      random_traffic_setup(1000);
      load_lines(pool, "bist warm-up");
      traffic_burst(300, "bist warm-up traffic");

      // a byte write of the start bit, then writes while busy
      op = ahb_op(1'b1, ADDR_CONTROL, {24'(next_random(rng_test)), 8'h02});
      op.size = 3'b000;
      ahb_issue(op, ticket);
      ahb_wait(ticket, result);
      if (result.resp) begin
        fail("BIST start got an ERROR response");
      end
      write_cycle = result.core_cycle;
      status_read(status);
      if (status !== 32'h1) begin
        fail($sformatf("STATUS %h right after the BIST start, expected busy alone", status));
      end
      command(32'h1, response, write_cycle);
      if (!response) begin
        fail("invalidate during BIST got an OKAY response");
      end
      command(32'h2, response, write_cycle);
      if (!response) begin
        fail("BIST start during BIST got an OKAY response");
      end
      read_expect(ADDR_RESULT, 32'h0, 32'hffff_ffff, "BIST_RESULT during BIST");
      begin
        int unsigned done_cycle;
        int unsigned done_fab;
        poll_status(3 * BIST_CYCLE_LIMIT / 2, 1'b1, status, done_cycle, done_fab);
        bist_cycles = int'(done_cycle) - int'(result.core_cycle);
      end
      wait_not_busy(100, status);
      if (status !== 32'h2) begin
        fail($sformatf("STATUS %h after BIST, expected done alone", status));
      end
      read_expect(ADDR_RESULT, 32'h0, 32'hffff_ffff, "BIST result");
      if (bist_cycles < BIST_MIN_CYCLES || bist_cycles > BIST_MIN_CYCLES + BIST_IDLE_EXTRA) begin
        fail($sformatf("BIST on an idle block took %0d core cycles, expected %0d to %0d", bist_cycles, BIST_MIN_CYCLES,
                       BIST_MIN_CYCLES + BIST_IDLE_EXTRA));
      end
      $display("FIGURE bist_cycles %0d", bist_cycles);
      if (bist_cycles > BIST_CYCLE_LIMIT) begin
        fail($sformatf("BIST took %0d core cycles, beyond the limit of %0d", bist_cycles, BIST_CYCLE_LIMIT));
      end

      // every line comes from l2 again
      requests_before = l2_requests;
      load_lines(pool, "after BIST");
      if (l2_requests - requests_before != pool.size()) begin
        fail($sformatf("after BIST, %0d of %0d cached lines were fetched again", l2_requests - requests_before, pool.size()));
      end
      traffic_burst(300, "traffic after BIST");
      read_expect(ADDR_STATUS, 32'h2, 32'hffff_ffff, "STATUS after traffic");

      // a fabric reset during a BIST: the core finishes it, nothing is published
      command(32'h2, response, write_cycle);
      fab_cycles(2 + roll(rng_test, 8));
      random_phase_fab();
      fab_reset_with_accesses(1'b1);
      status_read(status);
      if (!status[STATUS_BUSY]) begin
        fail($sformatf("STATUS %h after a fabric reset during BIST, busy clear", status));
      end
      wait_not_busy(BIST_CYCLE_LIMIT, status);
      if (status !== 32'h0) begin
        fail($sformatf("STATUS %h after a BIST across a fabric reset, expected nothing published", status));
      end
      read_expect(ADDR_RESULT, 32'h0, 32'hffff_ffff, "BIST across a fabric reset");
      traffic_burst(200, "traffic after the second BIST");

      // an unknown fill in the middle of a march, from both resets
      test_bist_fill();
    endtask

    static function automatic string macro_path(input int index);
      if (index >= SLICES * SLICE_MACROS) begin
        return $sformatf("u_slot%0d", index - SLICES * SLICE_MACROS);
      end
      if (index % SLICE_MACROS < 4) begin
        return $sformatf("u_slice%0d.u_bank%0d", index / SLICE_MACROS, index % SLICE_MACROS);
      end
      return $sformatf("u_slice%0d.u_tag%0d", index / SLICE_MACROS, index % SLICE_MACROS - 4);
    endfunction

    // rows and width of the macro behind a result bit
    static function automatic void macro_shape(input int index, output int rows, output int width);
      if (index >= SLICES * SLICE_MACROS) begin
        rows = 128;
        width = 64;
      end else if (index % SLICE_MACROS < 4) begin
        rows = 256;
        width = 128;
      end else begin
        rows = 64;
        width = 64;
      end
    endfunction

    static task automatic set_fault(input int index);
      int rows;
      int width;
      macro_shape(index, rows, width);
      tc_macro_fault_pkg::fault_target = macro_path(index);
      tc_macro_fault_pkg::fault_row = roll(rng_test, rows);
      tc_macro_fault_pkg::fault_bit = roll(rng_test, width);
      tc_macro_fault_pkg::fault_value = roll(rng_test, 2);
      note($sformatf("fault in %s (result bit %0d): row %0d bit %0d reads %0d", tc_macro_fault_pkg::fault_target, index,
                     tc_macro_fault_pkg::fault_row, tc_macro_fault_pkg::fault_bit, tc_macro_fault_pkg::fault_value));
    endtask

    static task automatic clear_fault();
      tc_macro_fault_pkg::fault_target = "";
    endtask

    static task automatic traffic_burst(input int cycles, input string what);
      gen_enable = 1'b1;
      core_cycles(cycles);
      drain(30000, what);
    endtask

    static task automatic test_bist_fault();
      int target;
      int slice;
      target = roll(rng_test, MACROS);
      slice = roll(rng_test, SLICES);
      make_pool(24, 64, 0);
      random_traffic_setup(900);
      traffic_burst(200, "traffic before BIST");

      // one macro
      set_fault(target);
      run_bist(32'h1 << target, 1'b1, $sformatf("BIST with %s failing", macro_path(target)));
      clear_fault();
      traffic_burst(300, "traffic after a failing BIST");

      // the six macros of one slice, then every macro
      tc_macro_fault_pkg::fault_target = $sformatf("u_slice%0d", slice);
      tc_macro_fault_pkg::fault_row = roll(rng_test, 64);
      tc_macro_fault_pkg::fault_bit = roll(rng_test, 64);
      tc_macro_fault_pkg::fault_value = roll(rng_test, 2);
      run_bist(32'h3f << (SLICE_MACROS * slice), 1'b1, $sformatf("BIST with every macro of slice %0d failing", slice));
      tc_macro_fault_pkg::fault_target = "u_macro";
      tc_macro_fault_pkg::fault_bit = roll(rng_test, 64);
      run_bist(32'hffff_ffff, 1'b1, "BIST with every macro failing");
      clear_fault();
      traffic_burst(300, "traffic after the last BIST");
      read_expect(ADDR_STATUS, 32'h2, 32'hffff_ffff, "STATUS after BIST");
      read_expect(ADDR_RESULT, 32'hffff_ffff, 32'hffff_ffff, "result kept");
    endtask

    // a fill beyond the miss table of slice 0 in the middle of the march
    static task automatic test_bist_fill();
      logic [39:0] rows[$];
      logic [31:0] status;
      logic response;
      int unsigned write_cycle;
      int unsigned done_cycle;
      int unsigned done_fab;
      int requests_before;

      // both resets at their minimum length, then an idle block
      fork
        core_reset_pulse(0);
        fab_reset_pulse(0);
      join
      wait_core_out_of_reset("both resets");
      read_expect(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS on an idle block");
      core_cycles(100);

      command(32'h2, response, write_cycle);
      if (response) begin
        fail("BIST start got an ERROR response");
        return;
      end

      // march running, l2 holding a fill credit
      while (int'(cycle) < int'(write_cycle) + 2950) begin
        @(negedge clk);
      end
      status_read(status);
      if (status !== 32'h1) begin
        fail($sformatf("STATUS %h before the unknown fill, expected busy alone", status));
      end
      while (int'(cycle) < int'(write_cycle) + 3000) begin
        @(negedge clk);
      end
      if (l2_fill_credits == 0) begin
        fail("no fill credit held by l2 in the middle of the BIST");
      end

      bogus_fill_id = {2'd0, 6'(MSHR_ENTRIES)};
      bogus_fill_pending = 1'b1;
      while (bogus_fill_pending) begin
        @(negedge clk);
      end
      note($sformatf("fill with unknown id %h, %0d core cycles after the BIST start write", bogus_fill_id,
                     int'(cycle) - int'(write_cycle)));

      // dropped: credit back, fill error set, the march unharmed
      core_cycles(60);
      if (l2_fill_credits != L2_FILL_CREDITS) begin
        fail($sformatf("fill credit of the unknown fill %h not returned during BIST", bogus_fill_id));
      end
      expect_fill_error = 1'b1;
      fab_cycles(4);
      read_expect(ADDR_STATUS, 32'h11, 32'hffff_ffff, "STATUS after an unknown fill during BIST");
      poll_status(3 * BIST_CYCLE_LIMIT / 2, 1'b1, status, done_cycle, done_fab);
      bist_cycles = int'(done_cycle) - int'(write_cycle);
      if (!status[STATUS_DONE] || status[STATUS_ABORTED]) begin
        fail($sformatf("STATUS %h at the end of a BIST with an unknown fill", status));
      end
      if (bist_cycles < BIST_MIN_CYCLES || bist_cycles > BIST_MIN_CYCLES + BIST_IDLE_EXTRA) begin
        fail($sformatf("BIST with an unknown fill took %0d core cycles, expected %0d to %0d", bist_cycles, BIST_MIN_CYCLES,
                       BIST_MIN_CYCLES + BIST_IDLE_EXTRA));
      end
      wait_not_busy(100, status);
      if (status !== 32'h12) begin
        fail($sformatf("STATUS %h after a BIST with an unknown fill, expected done and fill error", status));
      end
      read_expect(ADDR_RESULT, 32'h0, 32'hffff_ffff, "BIST_RESULT after an unknown fill");
      note($sformatf("BIST with an unknown fill done %0d core cycles after the start write", bist_cycles));

      // A counter left above zero would hold off the fill into its row for good, so every row of
      // slice 0 takes a new line and is hit.
      l2_latency_min = 30;
      l2_latency_max = 30;
      for (int set = 0; set < 64; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          rows.push_back(make_line(0, set, random_tag()));
        end
      end
      load_lines(rows, "every row of slice 0 after the BIST");
      requests_before = l2_requests;
      load_lines(rows, "hits on every row of slice 0");
      check_no_requests(requests_before, "hits on every row of slice 0");

      // A second line for every row evicts each way once, since the fill waits for its victim's
      // counter to read zero, so a counter that never does holds its fill for good.
      rows.delete();
      for (int set = 0; set < 64; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          rows.push_back(make_line(0, set, random_tag()));
        end
      end
      load_lines(rows, "every row of slice 0 replaced");
    endtask

    // AHB accesses lined up during a fabric reset, so the first goes out in the first fab cycle after it
    static task automatic queue_fab_reset_accesses(output int tickets[$]);
      int ticket;
      for (int index = 0; index < 4; index++) begin
        ahb_op_t op;
        case (roll(rng_test, index < 2 ? 4 : 3))
          0: op = ahb_op(1'b0, ADDR_ID, 32'd0);
          1: op = ahb_op(1'b0, ADDR_STATUS, 32'd0);
          2: op = ahb_op(1'b0, ADDR_RESULT, 32'd0);
          default: op = ahb_op(1'b1, ADDR_CONTROL, 32'h1 << roll(rng_test, 2));
        endcase
        ahb_issue(op, ticket);
        tickets.push_back(ticket);
      end
    endtask

    static task automatic wait_tickets(input int tickets[$]);
      ahb_result_t result;
      foreach (tickets[index]) begin
        ahb_wait(tickets[index], result);
      end
    endtask

    // the first quad offered after a core reset, which req_ready takes at edge 5
    static task automatic first_access_after_core_reset(input string what);
      int accepted_before;
      int released;
      accepted_before = accepted_quads;
      released = int'(cycle);
      if (!offer_valid && offer_queue.size() == 0) begin
        fail($sformatf("bench: %s: nothing offered after the reset", what));
      end
      while (accepted_quads == accepted_before && int'(cycle) - released < 200) begin
        @(negedge clk);
      end
      if (accepted_quads == accepted_before) begin
        fail($sformatf("%s: no quad accepted within 200 cycles of the reset release", what));
      end
    endtask

    // core reset at its minimum length; AHB reads and a CONTROL write while it is low and in the first fab cycle after it
    static task automatic core_reset_with_ahb(input string what);
      ahb_result_t result;
      fork
        core_reset_pulse(0);
        begin
          fab_cycles(2);
          bus_write(ADDR_CONTROL, 32'h1 << roll(rng_test, 2), result);
          if (!result.resp) begin
            fail($sformatf("%s: CONTROL write during the core reset got an OKAY response", what));
          end
          if (rst_n === 1'b0) begin
            @(posedge rst_n);
            bus_write(ADDR_CONTROL, 32'h1 << roll(rng_test, 2), result);
            if (!result.resp) begin
              fail($sformatf("%s: CONTROL write in the first fab cycle after the core reset got an OKAY response", what));
            end
          end else begin
            fail($sformatf("bench: %s: core reset over before the first-cycle write", what));
          end
        end
      join
    endtask

    static task automatic wait_core_out_of_reset(input string what);
      logic [31:0] status;
      fab_cycles(6);
      wait_not_busy(3000, status);
      if (status[STATUS_CORE_RESET]) begin
        fail($sformatf("%s: STATUS %h long after the core reset", what, status));
      end
    endtask

    static task automatic fab_reset_with_accesses(input bit hold_until_release);
      int tickets[$];
      int early[$];
      fab_rst_n = 1'b0;
      fork
        repeat (FAB_RESET_MIN_FAB) @(posedge fab_clk);
        begin
          if (!hold_until_release) begin
            queue_fab_reset_accesses(early);
            wait_tickets(early);
          end
        end
      join
      ahb_pause = 1'b1;
      queue_fab_reset_accesses(tickets);
      #((30 + roll(rng_test, FAB_PERIOD_PS - 60)) * 1ps);
      fab_rst_n = 1'b1;
      ahb_pause = 1'b0;
      wait_tickets(tickets);
    endtask

    static task automatic test_resets();
      logic [31:0] status;
      logic response;
      int unsigned write_cycle;

      make_pool(64, 4, 50);
      random_traffic_setup(700);
      gen_dup_tags = 1'b1;
      gen_enable = 1'b1;
      core_cycles(500);

      // core reset alone in mid-traffic, with fills in flight
      random_phase_core();
      core_reset_with_ahb("core reset alone");
      first_access_after_core_reset("core reset alone");
      core_cycles(400);
      wait_core_out_of_reset("core reset alone");
      read_expect(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS after the core reset");

      // fabric reset alone during an invalidate, AHB accesses from the first fab cycle after it
      command(32'h1, response, write_cycle);
      if (response) begin
        fail("invalidate before the fabric reset got an ERROR response");
      end
      fab_cycles(roll(rng_test, 4));
      random_phase_fab();
      fab_reset_with_accesses(1'b1);
      wait_not_busy(300, status);
      if (status !== 32'h0) begin
        fail($sformatf("STATUS %h after the fabric reset", status));
      end
      core_cycles(300);

      // both resets together at their minimum lengths
      random_phase_core();
      fork
        core_reset_pulse(0);
        begin
          #((roll(rng_test, 4000)) * 1ps);
          fab_reset_with_accesses(1'b0);
        end
      join
      first_access_after_core_reset("both resets");
      core_cycles(400);
      wait_core_out_of_reset("both resets");

      // both, the fabric reset first
      random_phase_fab();
      fork
        fab_reset_with_accesses(1'b1);
        begin
          #((roll(rng_test, 8000)) * 1ps);
          core_reset_pulse(0);
        end
      join
      first_access_after_core_reset("both resets, fabric first");
      wait_core_out_of_reset("both resets, fabric first");
      drain(30000, "traffic after the resets");
      gen_dup_tags = 1'b0;

      invalidate_and_check("invalidate after the resets");

      // both resets with test_mode high, which bypasses the reset synchronizers, then both again in functional mode
      @(negedge clk);
      reset_timing_checked = 1'b0;
      test_mode = 1'b1;
      fork
        core_reset_pulse(0);
        fab_reset_pulse(0);
      join
      core_cycles(20);
      @(negedge clk);
      test_mode = 1'b0;
      fork
        core_reset_pulse(0);
        fab_reset_pulse(0);
      join
      reset_timing_checked = 1'b1;
      wait_core_out_of_reset("resets after test mode");
      traffic_burst(200, "traffic after test mode");

      // core reset in the middle of the march, then every slice serves lookups again
      command(32'h2, response, write_cycle);
      if (response) begin
        fail("BIST start before a core reset got an ERROR response");
      end
      core_cycles(1500 + roll(rng_test, 1500));
      random_phase_core();
      core_reset_pulse(0);
      wait_core_out_of_reset("core reset during BIST");
      read_expect(ADDR_STATUS, 32'h4, 32'h7, "STATUS after a core reset during BIST");
      read_expect(ADDR_RESULT, 32'h0, 32'hffff_ffff, "BIST_RESULT after a core reset during BIST");
      invalidate_and_check("invalidate after a BIST cut by a core reset");
      traffic_burst(300, "traffic after a BIST cut by a core reset");
    endtask

    // the outcome of a BIST cut by a core reset: published whole or aborted
    static task automatic check_cut_bist(input logic [31:0] expected, input string what, output bit published);
      logic [31:0] status;
      ahb_result_t result;
      wait_core_out_of_reset(what);
      status_read(status);
      bus_read(ADDR_RESULT, result);
      published = status[STATUS_DONE];
      if (status[STATUS_DONE] && status[STATUS_ABORTED]) begin
        fail($sformatf("%s: STATUS %h, done and aborted together", what, status));
      end else if (status[STATUS_DONE]) begin
        if (result.rdata !== expected) begin
          fail($sformatf("%s: BIST done with result %h, expected %h", what, result.rdata, expected));
        end
      end else if (status[STATUS_ABORTED]) begin
        if (result.rdata !== 32'h0) begin
          fail($sformatf("%s: BIST aborted with BIST_RESULT %h, expected 0", what, result.rdata));
        end
      end else begin
        fail($sformatf("%s: STATUS %h after a core reset during BIST, neither done nor aborted", what, status));
      end
    endtask

    // a core reset at a random phase of the given fab cycle after a start write
    static task automatic core_reset_at(input int write_fab, input int offset);
      while (int'(fab_cycle) < write_fab + offset) begin
        @(posedge fab_clk);
      end
      #((30 + roll(rng_test, FAB_PERIOD_PS - 60)) * 1ps);
      core_reset_pulse(0);
    endtask

    static task automatic test_reset_sweep();
      int target;
      int reference_fab;
      logic [31:0] expected;
      logic [31:0] status;
      ahb_result_t result;
      logic response;
      int unsigned write_cycle;
      int unsigned done_cycle;
      int unsigned done_fab;
      int write_fab;
      int published;
      int aborted;
      bit was_published;
      string outcomes;
      int tickets[$];
      int requests_before;

      target = roll(rng_test, MACROS);
      expected = 32'h1 << target;
      set_fault(target);

      // reference_fab: fab cycles from the start write to the first read of done
      command(32'h2, response, write_cycle);
      if (response) begin
        fail("reference BIST start got an ERROR response");
      end
      write_fab = int'(fab_cycle);
      poll_status(3 * BIST_CYCLE_LIMIT / 2, 1'b1, status, done_cycle, done_fab);
      reference_fab = int'(done_fab) - write_fab;
      read_expect(ADDR_RESULT, expected, 32'hffff_ffff, "reference_fab BIST");
      wait_not_busy(100, status);
      note($sformatf("reference_fab BIST: done read %0d fab cycles after the start write", reference_fab));

      // a core reset in each fab cycle from before the core's done to after the publication
      published = 0;
      aborted = 0;
      outcomes = "";
      for (int offset = -11; offset <= -3; offset++) begin
        command(32'h2, response, write_cycle);
        if (response) begin
          fail($sformatf("capture sweep %0d: BIST start got an ERROR response", offset));
        end
        core_reset_at(int'(fab_cycle), reference_fab + offset - 1);
        check_cut_bist(expected, $sformatf("capture sweep %0d", offset), was_published);
        if (was_published) begin
          published++;
        end else begin
          aborted++;
        end
        outcomes = {outcomes, was_published ? " P" : " A"};
      end
      note($sformatf("core reset across the result capture, offsets -11 to -3:%s", outcomes));
      if (published == 0 || aborted == 0) begin
        fail($sformatf("core reset sweep missed the capture window (%0d published, %0d aborted)", published, aborted));
      end

      // a core reset in each fab cycle of the start command's crossing
      for (int offset = -2; offset < 8; offset++) begin
        if (offset < 0) begin
          fork
            begin
              random_phase_fab();
              core_reset_pulse(0);
            end
            begin
              fab_cycles(-offset);
              bus_write(ADDR_CONTROL, 32'h2, result);
            end
          join
          response = result.resp;
        end else begin
          command(32'h2, response, write_cycle);
          core_reset_at(int'(fab_cycle), offset);
        end
        wait_core_out_of_reset($sformatf("crossing sweep %0d", offset));
        status_read(status);
        if (!response && (status[STATUS_DONE] || !status[STATUS_ABORTED])) begin
          fail($sformatf("crossing sweep %0d: STATUS %h after a BIST start cut by a core reset, expected aborted", offset, status));
        end
        read_expect(ADDR_RESULT, status[STATUS_DONE] ? expected : 32'h0, 32'hffff_ffff, $sformatf("crossing sweep %0d", offset));
      end
      clear_fault();

      // a fabric reset in each fab cycle of an invalidate's crossing, accesses from the first fab cycle after it
      make_pool(16, 64, 0);
      random_traffic_setup(1000);
      load_lines(pool, "sweep warm-up");
      for (int offset = 0; offset < 12; offset++) begin
        command(32'h1, response, write_cycle);
        if (response) begin
          fail($sformatf("fabric sweep %0d: invalidate got an ERROR response", offset));
        end
        fab_cycles(offset);
        random_phase_fab();
        fab_reset_with_accesses(1'b1);
        wait_not_busy(300, status);
        if (status !== 32'h0) begin
          fail($sformatf("fabric sweep %0d: STATUS %h after the fabric reset", offset, status));
        end
        read_expect(ADDR_RESULT, 32'h0, 32'hffff_ffff, $sformatf("fabric sweep %0d", offset));
        if (offset % 4 == 3) begin
          invalidate_and_check($sformatf("fabric sweep %0d", offset));
        end
      end

      // a start write in the first fab cycle after a fabric reset changes nothing
      load_lines(pool, "sweep reload");
      fab_rst_n = 1'b0;
      repeat (FAB_RESET_MIN_FAB) @(posedge fab_clk);
      ahb_pause = 1'b1;
      bus_write_queued(ADDR_CONTROL, 32'h1, tickets);
      #((30 + roll(rng_test, FAB_PERIOD_PS - 60)) * 1ps);
      fab_rst_n = 1'b1;
      ahb_pause = 1'b0;
      wait_tickets(tickets);
      fab_cycles(10);
      requests_before = l2_requests;
      load_lines(pool, "after a write in the fabric reset window");
      check_no_requests(requests_before, "a write in the fabric reset window invalidated the cache");

      invalidate_and_check("after the sweeps");
    endtask

    static task automatic test_invalidate();
      logic [31:0] status;
      logic response;
      int unsigned write_cycle;

      make_pool(48, 16, 50);
      random_traffic_setup(900);
      load_lines(pool, "invalidate warm-up");
      traffic_burst(300, "invalidate warm-up traffic");
      invalidate_and_check("invalidate on an idle block");

      phase = "invalidate in mid-traffic";
      l2_latency_min = 250;
      l2_latency_max = 300;
      gen_enable = 1'b1;
      core_cycles(150);
      command(32'h1, response, write_cycle);
      if (response) begin
        fail("invalidate in mid-traffic got an ERROR response");
      end
      command(32'h1, response, write_cycle);
      if (!response) begin
        fail("invalidate while busy got an OKAY response");
      end
      command(32'h2, response, write_cycle);
      if (!response) begin
        fail("BIST start while busy got an OKAY response");
      end
      wait_not_busy(4000, status);
      core_cycles(300);
      drain(30000, "traffic across an invalidate");

      phase = "invalidate with returns held";
      l2_latency_min = 20;
      l2_latency_max = 100;
      ret_force_low = 1'b1;
      gen_enable = 1'b1;
      core_cycles(200);
      command(32'h1, response, write_cycle);
      if (response) begin
        fail("invalidate with returns held got an ERROR response");
      end
      wait_not_busy(4000, status);
      gen_enable = 1'b0;
      core_cycles(roll(rng_test, 100));
      ret_force_low = 1'b0;
      drain(30000, "traffic with returns held across an invalidate");
      invalidate_and_check("second invalidate on an idle block");

      phase = "invalidate across a core reset";
      gen_enable = 1'b1;
      core_cycles(200);
      fork
        core_reset_pulse(0);
        begin
          ahb_result_t result;
          fab_cycles(roll(rng_test, 2));
          bus_write(ADDR_CONTROL, 32'h1, result);
          note($sformatf("invalidate written as the core reset falls: %s", result.resp ? "ERROR" : "OKAY"));
          bus_write(ADDR_CONTROL, 32'h1 << roll(rng_test, 2), result);
          if (!result.resp) begin
            fail("CONTROL write while the core is in reset got an OKAY response");
          end
        end
      join
      wait_core_out_of_reset("invalidate across a core reset");
      read_expect(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS after a core reset during an invalidate");
      core_cycles(300);
      drain(30000, "traffic after the core reset");
      invalidate_and_check("invalidate after the core reset");
      traffic_burst(300, "traffic after the invalidates");

      // misses of one slice held in l2 across an invalidate, slice by slice
      phase = "invalidate with misses held in l2";
      l2_latency_min = 20;
      l2_latency_max = 20;
      for (int slice = 0; slice < 4; slice++) begin
        logic [39:0] held[$];
        int requests_before;
        int waited;
        for (int index = 0; index < 4; index++) begin
          held.push_back(make_line(slice, roll(rng_test, 64), random_tag()));
        end
        l2_fill_hold = 1'b1;
        requests_before = l2_requests;
        queue_lines_wave(held, 1);
        waited = 0;
        while (l2_requests - requests_before < held.size() && waited < 1000) begin
          @(negedge clk);
          waited++;
        end
        command(32'h1, response, write_cycle);
        if (response) begin
          fail($sformatf("invalidate with misses of slice %0d held got an ERROR response", slice));
        end
        core_cycles(100);
        status_read(status);
        if (!status[STATUS_BUSY]) begin
          fail($sformatf("STATUS %h with misses of slice %0d held in l2: the invalidate ended before their fills", status,
                         slice));
        end
        l2_fill_hold = 1'b0;
        wait_not_busy(2000, status);
        wait_until_drained(5000, $sformatf("misses of slice %0d across an invalidate", slice));

        // every line is fetched again, with the memory changed after the invalidate
        mem_version++;
        requests_before = l2_requests;
        load_lines(held, $sformatf("lines of slice %0d after the invalidate", slice));
        if (l2_requests - requests_before != held.size()) begin
          fail($sformatf("slice %0d: %0d of %0d lines filled across an invalidate were fetched again", slice,
                         l2_requests - requests_before, held.size()));
        end
      end
    endtask

    // waves of single-line quads, back to back
    static function automatic void queue_stream(input logic [39:0] lines[$], input int lane_mode);
      quad_t quads[8];
      int count;
      count = 0;
      foreach (lines[index]) begin
        logic [39:0] group[4];
        logic [3:0] lanes;
        group[0] = lines[index];
        case (lane_mode)
          1: lanes = 4'hf;
          2: lanes = ~(4'(1 << roll(rng_gen, 4)));
          3: lanes = 4'(1 << roll(rng_gen, 4));
          default: lanes = 4'(1 + roll(rng_gen, 15));
        endcase
        quads[count] = build_quad(group, 1, lanes);
        count++;
        if (count == 8 || index == lines.size() - 1) begin
          queue_wave(quads, count);
          count = 0;
        end
      end
    endfunction

    static task automatic wait_outstanding_plateau(input int limit, output int plateau);
      int last;
      int steady;
      int waited;
      last = -1;
      steady = 0;
      waited = 0;
      while (steady < 60 && waited < limit) begin
        @(negedge clk);
        waited++;
        if (accepted_quads - returned_quads == last) begin
          steady++;
        end else begin
          steady = 0;
          last = accepted_quads - returned_quads;
        end
      end
      plateau = accepted_quads - returned_quads;
    endtask

    // hits held in the slots by ret_ready low until the slots or wave entries run out
    static task automatic fill_every_slot(input logic [39:0] lines[$], input int quads_per_wave, input string what);
      int plateau;
      int requests_before;
      int limit;
      load_lines(lines, what);
      requests_before = l2_requests;
      ret_force_low = 1'b1;
      for (int wave_number = 0; wave_number < 160 / quads_per_wave + 4; wave_number++) begin
        quad_t quads[8];
        for (int quad_number = 0; quad_number < quads_per_wave; quad_number++) begin
          logic [39:0] group[4];
          group[0] = lines[roll(rng_test, lines.size())];
          group[1] = lines[roll(rng_test, lines.size())];
          quads[quad_number] = build_quad(group, group[0] == group[1] ? 1 : 2, 4'(roll(rng_test, 16)));
        end
        queue_wave(quads, quads_per_wave);
      end
      wait_outstanding_plateau(3000, plateau);
      // the return port register and skid buffer hold two more, the request port and distributor up to four
      limit = (quads_per_wave == 8) ? SLOTS : WAVE_ENTRIES;
      note($sformatf("%s: %0d quads held with ret_ready low", what, plateau));
      if (plateau < limit + 2 || plateau > limit + 6) begin
        fail($sformatf("%s: %0d quads held with ret_ready low, expected %0d to %0d", what, plateau, limit + 2, limit + 6));
      end
      ret_force_low = 1'b0;
      wait_until_drained(5000, what);
      check_no_requests(requests_before, what);
    endtask

    static task automatic test_fills();
      logic [39:0] victims[$];
      logic [39:0] newcomers[$];
      logic [39:0] stream[$];
      logic [39:0] cached[$];
      int slice;
      int set;
      int requests_before;

      l2_latency_min = 30;
      l2_latency_max = 30;
      l2_fill_order = FILL_OLDEST;
      ret_mode = RET_ALWAYS;

      // one set of one slice full, four misses to it, fills released back to back under hits on every way
      for (int round = 0; round < 2; round++) begin
        slice = roll(rng_test, 4);
        victims.delete();
        newcomers.delete();
        for (int way = 0; way < WAYS; way++) begin
          set = (round == 0) ? 5 : 10 + 3 * way;
          victims.push_back(make_line(slice, set, random_tag()));
          newcomers.push_back(make_line(slice, set, random_tag()));
        end
        load_lines(victims, "fills warm-up");
        l2_fill_hold = 1'b1;
        queue_lines_wave(newcomers, 1);
        core_cycles(60);
        stream.delete();
        for (int index = 0; index < 96; index++) begin
          stream.push_back(victims[index % WAYS]);
        end
        queue_stream(stream, 0);
        core_cycles(20 + roll(rng_test, 30));
        l2_fill_hold = 1'b0;
        wait_until_drained(5000, $sformatf("fills round %0d", round));
        foreach (victims[index]) begin
          cached.push_back(victims[index]);
        end
      end

      // every slot used and returned, twice
      fill_every_slot(newcomers, 8, "first slot sweep");
      fill_every_slot(newcomers, 1, "wave entry sweep");
      fill_every_slot(newcomers, 8, "second slot sweep");

      // fills that name an entry with no miss: never used, already filled, beyond the table
      read_expect(ADDR_STATUS, 32'h0, 32'h1f, "STATUS before the unknown fills");
      for (int kind = 0; kind < 3; kind++) begin
        case (kind)
          0: bogus_fill_id = {2'(roll(rng_test, 4)), 6'(roll(rng_test, MSHR_ENTRIES))};
          1: bogus_fill_id = last_fill_id[7:0];
          default: bogus_fill_id = {2'(roll(rng_test, 4)), 6'(MSHR_ENTRIES + roll(rng_test, 64 - MSHR_ENTRIES))};
        endcase
        note($sformatf("fill with unknown id %h", bogus_fill_id));
        bogus_fill_pending = 1'b1;
        core_cycles(60);
        if (l2_fill_credits != L2_FILL_CREDITS) begin
          fail($sformatf("fill credit of the unknown fill %h not returned", bogus_fill_id));
        end
        expect_fill_error = 1'b1;
        fab_cycles(4);
        read_expect(ADDR_STATUS, 32'h10, 32'h1f, "STATUS after an unknown fill");
        requests_before = l2_requests;
        load_lines(newcomers, "lines after an unknown fill");
        check_no_requests(requests_before, "an unknown fill changed the cache");
      end
      make_pool(32, 64, 0);
      random_traffic_setup(900);
      traffic_burst(400, "traffic after the unknown fills");
      read_expect(ADDR_STATUS, 32'h10, 32'h1f, "fill error is sticky");

      // only a core reset clears it
      random_phase_core();
      core_reset_pulse(0);
      expect_fill_error = 1'b0;
      wait_core_out_of_reset("fill error across a core reset");
      read_expect(ADDR_STATUS, 32'h0, 32'h1f, "fill error after a core reset");
      traffic_burst(300, "traffic after the core reset");
      replacement_sweep();
    endtask

    // every way of every set filled and hit, then replaced by four new lines per set
    // Four replacements in a full set walk the round-robin pointer over all four ways, so the new
    // lines must all stay cached whatever the pointer's start.
    static task automatic replacement_sweep();
      logic [39:0] first[$];
      logic [39:0] second[$];
      logic response;
      int unsigned write_cycle;
      logic [31:0] status;
      int requests_before;

      l2_latency_min = 30;
      l2_latency_max = 30;
      l2_credit_delay_min = 0;
      l2_credit_delay_max = 0;
      l2_fill_order = FILL_OLDEST;
      l2_fill_gap_permille = 0;
      ret_mode = RET_ALWAYS;
      for (int set = 0; set < 64; set++) begin
        for (int slice = 0; slice < 4; slice++) begin
          for (int way = 0; way < WAYS; way++) begin
            first.push_back(make_line(slice, set, random_tag()));
            second.push_back(make_line(slice, set, random_tag()));
          end
        end
      end

      // from an empty cache, so the first four lines of a set take its invalid ways
      command(32'h1, response, write_cycle);
      if (response) begin
        fail("invalidate before the replacement sweep got an ERROR response");
      end
      wait_not_busy(2000, status);

      load_lines(first, "sweep of every row");
      requests_before = l2_requests;
      load_lines(first, "hits on every row");
      check_no_requests(requests_before, "hits on every row");

      load_lines(second, "replacement of every row");
      requests_before = l2_requests;
      load_lines(second, "hits on every replaced row");
      check_no_requests(requests_before, "hits after four replacements in every set");
    endtask

    static task automatic test_races();
      logic [39:0] ways[$];
      logic [39:0] stream[$];
      logic [39:0] all[$];
      logic [39:0] missing;
      int slice;

      l2_latency_min = 24;
      l2_latency_max = 24;
      l2_fill_order = FILL_OLDEST;
      ret_mode = RET_ALWAYS;

      // a miss into a full set under a stream of hits on every way, at each offset
      for (int iteration = 0; iteration < 16; iteration++) begin
        slice = iteration % 4;
        ways.delete();
        for (int way = 0; way < WAYS; way++) begin
          ways.push_back(make_line(slice, 20 + iteration, random_tag()));
        end
        load_lines(ways, "races warm-up");
        missing = make_line(slice, 20 + iteration, random_tag());
        // every way before the miss, then the ways and the missing line in turn
        stream.delete();
        for (int index = 0; index < 64; index++) begin
          if (index == 4 + iteration % 8) begin
            stream.push_back(missing);
          end else if (index > 4 + iteration % 8 && (index + iteration) % 5 == 0) begin
            stream.push_back(missing);
          end else begin
            stream.push_back(ways[(index + iteration / 8) % WAYS]);
          end
        end
        queue_stream(stream, iteration % 4);
        wait_until_drained(5000, $sformatf("races iteration %0d", iteration));
      end

      // more than 15 lookups waiting on one line
      missing = make_line(roll(rng_test, 4), 50, random_tag());
      l2_fill_hold = 1'b1;
      stream.delete();
      for (int index = 0; index < 40; index++) begin
        stream.push_back(missing);
      end
      queue_stream(stream, 0);
      core_cycles(120);
      l2_fill_hold = 1'b0;
      wait_until_drained(5000, "forty lookups on one missing line");

      // a stream of lookups to one missing line across its fill, one beat and two
      for (int iteration = 0; iteration < 4; iteration++) begin
        missing = make_line(iteration, 51, random_tag());
        stream.delete();
        for (int index = 0; index < 64; index++) begin
          stream.push_back(missing);
        end
        queue_stream(stream, iteration % 2 == 0 ? 1 : 0);
        wait_until_drained(5000, $sformatf("joins across the fill, iteration %0d", iteration));
      end

      // two-beat reads on one line, more than 15 in flight
      missing = make_line(roll(rng_test, 4), 52, random_tag());
      all.delete();
      all.push_back(missing);
      load_lines(all, "two-beat warm-up");
      stream.delete();
      for (int index = 0; index < 48; index++) begin
        stream.push_back(missing);
      end
      queue_stream(stream, 1);
      wait_until_drained(5000, "two-beat reads on one line");

      // two-beat reads against fills to the same slice
      slice = roll(rng_test, 4);
      ways.delete();
      for (int way = 0; way < WAYS; way++) begin
        ways.push_back(make_line(slice, 53, random_tag()));
      end
      load_lines(ways, "two-beat fill warm-up");
      stream.delete();
      for (int index = 0; index < 80; index++) begin
        if (index % 10 == 3) begin
          stream.push_back(make_line(slice, 53 + roll(rng_test, 2), random_tag()));
        end else begin
          stream.push_back(ways[roll(rng_test, WAYS)]);
        end
      end
      queue_stream(stream, 1);
      wait_until_drained(5000, "two-beat reads against fills");

      // victims with reads in flight near the counter limit, early in the set's fill order and last
      loaded_victim(18, 1, 3);
      loaded_victim(18, 1, 0);
      loaded_victim(18, 3, 1);
      loaded_victim(18, 3, 3);

      // random traffic with near-alias lines in few sets
      make_pool(40, 3, 400);
      random_traffic_setup(850);
      l2_latency_min = 10;
      l2_latency_max = 60;
      gen_near_permille = 200;
      traffic_burst(1500, "alias traffic");
      draining_victim();
    endtask

    // a fill whose victim in set 18, way 1 still has waiters to read
    // A core reset and one eviction leave the set's round-robin pointer at way 1, and the invalidate keeps it
    // there. The line then takes way 1 with fourteen single-beat waiters, placed between the waiters of a line
    // in another set and filled just after it, so that under a stream of two-beat hits the line gets one read in
    // five or six cycles. Its counter thus holds every value for several cycles while the next fill into the
    // full set waits for it.
    static task automatic draining_victim();
      logic [39:0] lines[$];
      logic [39:0] stream[$];
      logic [39:0] target;
      logic [39:0] neighbour;
      logic [39:0] other;
      logic response;
      int unsigned write_cycle;
      logic [31:0] status;

      l2_latency_min = 10;
      l2_latency_max = 10;
      l2_credit_delay_min = 0;
      l2_credit_delay_max = 0;
      l2_fill_order = FILL_OLDEST;
      l2_fill_gap_permille = 0;
      ret_mode = RET_ALWAYS;

      // pointer of set 18 at way 1
      random_phase_core();
      core_reset_pulse(0);
      wait_core_out_of_reset("draining victim");
      for (int way = 0; way < WAYS + 1; way++) begin
        lines.delete();
        lines.push_back(make_line(0, 18, random_tag()));
        load_lines(lines, "draining victim warm-up");
      end
      command(32'h1, response, write_cycle);
      while (response) begin
        fab_cycles(4);
        command(32'h1, response, write_cycle);
      end
      wait_not_busy(2000, status);

      // way 0 and the line of the hit stream
      other = make_line(0, 40, random_tag());
      lines.delete();
      lines.push_back(make_line(0, 18, random_tag()));
      lines.push_back(other);
      load_lines(lines, "draining victim warm-up");

      // both lines with their waiters, ways 2 and 3 and the intruder, all fills held
      l2_fill_hold = 1'b1;
      l2_fill_budget = 0;
      neighbour = make_line(0, 41, random_tag());
      target = make_line(0, 18, random_tag());
      stream.delete();
      for (int count = 0; count < 14; count++) begin
        if (count < 12) begin
          stream.push_back(neighbour);
        end
        stream.push_back(target);
      end
      queue_stream(stream, 3);
      wait_requested(target, 1, "draining victim");
      wait_until_offered(200, "draining victim");
      core_cycles(12);
      for (int index = 0; index < 3; index++) begin
        logic [39:0] line;
        line = make_line(0, 18, random_tag());
        stream.delete();
        stream.push_back(line);
        queue_stream(stream, 3);
        wait_requested(line, 1, "draining victim");
      end
      core_cycles(12);

      // two-beat hits, then the fills back to back
      stream.delete();
      for (int count = 0; count < 160; count++) begin
        stream.push_back(other);
      end
      queue_stream(stream, 1);
      core_cycles(20);
      l2_fill_hold = 1'b0;
      wait_until_drained(5000, "draining victim");
    endtask

    // a fill whose victim holds many reads
    // The line under test takes way `way` of an emptied set with fourteen waiters, and its fill is sent alone so
    // that hits on it start to compare just after its valid set. The next line into the full set evicts the
    // round-robin way, so the trials repeat until that way is the line's, which its later lookups then request again.
    static task automatic loaded_victim(input int set, input int way, input int lane_mode);
      logic response;
      int unsigned write_cycle;
      logic [31:0] status;
      bit evicted;
      evicted = 1'b0;
      l2_latency_min = 10;
      l2_latency_max = 10;
      l2_fill_order = FILL_OLDEST;
      l2_fill_gap_permille = 0;
      ret_mode = RET_ALWAYS;
      for (int trial = 0; trial < 5 && !evicted; trial++) begin
        logic [39:0] target;
        logic [39:0] intruder;
        logic [39:0] stream[$];
        command(32'h1, response, write_cycle);
        while (response) begin
          fab_cycles(4);
          command(32'h1, response, write_cycle);
        end
        wait_not_busy(2000, status);

        // every miss requested in way order, the intruder last, every fill held
        l2_fill_hold = 1'b1;
        l2_fill_budget = 0;
        for (int index = 0; index < WAYS; index++) begin
          logic [39:0] line;
          line = make_line(0, set, random_tag());
          stream.delete();
          if (index == way) begin
            target = line;
            for (int count = 0; count < 14; count++) begin
              stream.push_back(line);
            end
            queue_stream(stream, lane_mode);
          end else begin
            stream.push_back(line);
            queue_stream(stream, 3);
          end
          wait_requested(line, 1, "loaded victim");
          core_cycles(4);
        end
        intruder = make_line(0, set, random_tag());
        stream.delete();
        stream.push_back(intruder);
        queue_stream(stream, 3);
        wait_requested(intruder, 1, "loaded victim");
        wait_until_offered(200, "loaded victim");
        core_cycles(12);

        // the lower ways, then the line alone, then the rest; V is 9 cycles after the line's release
        for (int index = 0; index < way; index++) begin
          l2_fill_budget = 1;
          core_cycles(20);
        end
        l2_fill_budget = 1;
        core_cycles(1);
        l2_fill_hold = 1'b0;
        core_cycles(4);
        stream.delete();
        for (int count = 0; count < 64; count++) begin
          stream.push_back(target);
        end
        queue_stream(stream, lane_mode);
        wait_until_drained(5000, $sformatf("loaded victim in set %0d way %0d, trial %0d", set, way, trial));
        evicted = requests_of(target) > 1;
        note($sformatf("loaded victim in set %0d way %0d, lane mode %0d, trial %0d: %s", set, way, lane_mode, trial,
                       evicted ? "evicted under load" : "another way evicted"));
      end
    endtask

    // misses held in l2 until the miss table, waiter store and replay queue are full
    static task automatic test_replay();
      logic [39:0] hits[$];
      logic [39:0] misses[$];
      logic [39:0] stream[$];
      int slice;
      int open_before;

      l2_latency_min = 10;
      l2_latency_max = 10;
      l2_credit_delay_min = 0;
      l2_credit_delay_max = 2;
      ret_mode = RET_ALWAYS;
      for (int slice_index = 0; slice_index < 4; slice_index++) begin
        for (int index = 0; index < 6; index++) begin
          hits.push_back(make_line(slice_index, 40 + index, random_tag()));
        end
      end
      load_lines(hits, "replay warm-up");

      for (int round = 0; round < 3; round++) begin
        slice = roll(rng_test, 4);
        l2_fill_order = (round == 0) ? FILL_OLDEST : (round == 1) ? FILL_NEWEST : FILL_RANDOM;
        l2_fill_hold = 1'b1;
        misses.delete();
        for (int index = 0; index < MSHR_ENTRIES; index++) begin
          misses.push_back(make_line(slice, index, random_tag()));
        end

        // miss table full and some waiters, the replay queue still empty, so hits must pass
        stream.delete();
        for (int index = 0; index < misses.size(); index++) begin
          stream.push_back(misses[index]);
        end
        for (int index = 0; index < 8; index++) begin
          stream.push_back(misses[roll(rng_test, misses.size())]);
        end
        queue_stream(stream, 0);
        wait_until_offered(2000, "replay misses");
        core_cycles(30);

        // hits pass the stalled quads
        open_before = open_waves;
        stream.delete();
        for (int index = 0; index < 32; index++) begin
          stream.push_back(hits[roll(rng_test, hits.size())]);
        end
        queue_stream(stream, 0);
        wait_until_offered(2000, "hits behind held misses");
        begin
          int waited;
          waited = 0;
          while (open_waves != open_before && waited < 2000) begin
            @(negedge clk);
            waited++;
          end
          if (open_waves != open_before) begin
            fail($sformatf("replay round %0d (slice %0d): %0d hit waves still open 2000 cycles behind held misses", round, slice,
                           open_waves - open_before));
            dump_open_waves();
          end else begin
            note($sformatf("replay round %0d: hit waves returned %0d cycles after the last was accepted", round, waited));
          end
        end

        // waiter store, replay queue and every queue in front of them full, twenty lookups on one line
        stream.delete();
        for (int index = 0; index < 20; index++) begin
          stream.push_back(misses[0]);
        end
        for (int index = 0; index < 24; index++) begin
          stream.push_back(misses[roll(rng_test, misses.size())]);
        end
        for (int index = 0; index < 12; index++) begin
          stream.push_back(make_line(slice, 20 + index, random_tag()));
        end
        queue_stream(stream, 0);
        core_cycles(300);
        l2_fill_hold = 1'b0;
        wait_until_drained(10000, $sformatf("replay round %0d", round));
      end
      join_limit_sweep();
    endtask

    static function automatic int requests_of(input logic [39:0] line);
      return line_requests.exists(line) ? line_requests[line] : 0;
    endfunction

    static task automatic wait_requested(input logic [39:0] line, input int count, input string what);
      int waited;
      waited = 0;
      while (requests_of(line) < count && waited < 500) begin
        @(negedge clk);
        waited++;
      end
      if (requests_of(line) < count) begin
        fail($sformatf("%s: line %h not requested from l2 within 500 cycles", what, line));
      end
    endtask

    static function automatic void queue_single(input logic [39:0] line, input logic [3:0] lanes);
      quad_t quads[8];
      logic [39:0] group[4];
      group[0] = line;
      quads[0] = build_quad(group, 1, lanes);
      queue_wave(quads, 1);
    endfunction

    // fourteen waiters on a cold line, then two more lookups placed around the fill's valid set
    // The fill leaves l2 one cycle after the hold is lifted and a quad queued at a negative edge is
    // taken two edges later, so both events are scheduled on the same count of negative edges.
    static task automatic join_limit_sweep();
      offset_low = 1000;
      offset_high = -1000;
      l2_latency_min = 10;
      l2_latency_max = 10;
      l2_credit_delay_min = 0;
      l2_credit_delay_max = 0;
      l2_fill_order = FILL_OLDEST;
      l2_fill_gap_permille = 0;
      ret_mode = RET_ALWAYS;
      for (int gap = 1; gap <= 3; gap++) begin
        for (int offset = -4; offset <= 16; offset++) begin
          logic [39:0] line;
          logic [39:0] stream[$];
          int fifteenth;
          int release_at;
          int first_at;
          int second_at;
          int measured;
          line = make_line(0, 0, random_tag());
          l2_fill_hold = 1'b1;
          stream.delete();
          for (int index = 0; index < 14; index++) begin
            stream.push_back(line);
          end
          queue_stream(stream, 3);
          wait_requested(line, 1, "fourteen waiters");
          wait_until_offered(200, "fourteen waiters");
          core_cycles(8);

          release_at = (offset < 0) ? -offset : 0;
          first_at = (offset < 0) ? 0 : offset;
          second_at = first_at + gap;
          fifteenth = next_wave_index;
          for (int step = 0; step <= second_at || step <= release_at; step++) begin
            if (step == release_at) begin
              l2_fill_hold = 1'b0;
            end
            if (step == first_at || step == second_at) begin
              queue_single(line, 4'(1 << roll(rng_test, 4)));
            end
            @(negedge clk);
          end
          wait_until_drained(2000, $sformatf("waiter limit, offset %0d, gap %0d", offset, gap));
          measured = wave_last_cycle[fifteenth] - line_fill_cycle[line] - 1;
          offset_low = (measured < offset_low) ? measured : offset_low;
          offset_high = (measured > offset_high) ? measured : offset_high;
          if (requests_of(line) != 1) begin
            fail($sformatf("waiter limit, offset %0d, gap %0d: line %h requested %0d times", offset, gap, line, requests_of(line)));
          end
          // Reported inside the loop, because after it the simulator (5.046) reads the values from before it.
          if (gap == 3 && offset == 16) begin
            note($sformatf("waiter limit sweep: fifteenth quad taken %0d to %0d cycles after l2_fill_valid", offset_low,
                           offset_high));
          end
        end
      end
    endtask

    static task automatic wait_until_offered(input int limit, input string what);
      int waited;
      waited = 0;
      while ((offer_queue.size() > 0 || offer_valid) && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("%s: quads not accepted within %0d cycles", what, limit));
      end
    endtask

    static task automatic test_backpressure();
      logic [39:0] lines[$];
      logic [39:0] group[$];
      logic [31:0] status;
      logic response;
      int unsigned write_cycle;
      int release_cycle;
      int accepted_at_hold;

      // long stretches of ret_ready low under random traffic
      make_pool(48, 8, 50);
      random_traffic_setup(800);
      ret_mode = RET_STRETCH;
      ret_stretch_max = 300;
      traffic_burst(2500, "traffic with return stretches");
      ret_mode = RET_ALWAYS;

      // every slot full of returns
      for (int index = 0; index < 16; index++) begin
        lines.push_back(make_line(index % 4, 60 + index / 4, random_tag()));
      end
      fill_every_slot(lines, 8, "slot sweep");

      // bist started behind three complete waves and half a wave, with ret_ready low
      ret_force_low = 1'b1;
      for (int wave_number = 0; wave_number < 3; wave_number++) begin
        group.delete();
        for (int quad_number = 0; quad_number < 8; quad_number++) begin
          group.push_back(pool[roll(rng_test, pool.size())]);
        end
        queue_stream(group, 0);
      end
      group.delete();
      for (int quad_number = 0; quad_number < 8; quad_number++) begin
        group.push_back(pool[roll(rng_test, pool.size())]);
      end
      queue_stream(group, 0);
      while (offer_queue.size() > 4) begin
        @(negedge clk);
      end
      offer_hold_any = 1'b1;
      core_cycles(200);
      command(32'h2, response, write_cycle);
      if (response) begin
        fail("BIST start behind held returns got an ERROR response");
      end
      core_cycles(50 + roll(rng_test, 400));
      offer_hold_any = 1'b0;
      group.delete();
      for (int quad_number = 0; quad_number < 16; quad_number++) begin
        group.push_back(pool[roll(rng_test, pool.size())]);
      end
      queue_stream(group, 0);
      core_cycles(50 + roll(rng_test, 600));
      accepted_at_hold = accepted_quads;
      release_cycle = int'(cycle);
      ret_force_low = 1'b0;
      core_cycles(4000);
      if (accepted_quads > accepted_at_hold + 4) begin
        fail($sformatf("%0d quads accepted while BIST ran", accepted_quads - accepted_at_hold));
      end
      status_read(status);
      while (!status[STATUS_DONE] && int'(cycle) - release_cycle < 3 * BIST_CYCLE_LIMIT) begin
        status_read(status);
      end
      wait_not_busy(100, status);
      if (status !== 32'h2) begin
        fail($sformatf("STATUS %h after BIST behind held returns", status));
      end
      read_expect(ADDR_RESULT, 32'h0, 32'hffff_ffff, "BIST behind held returns");
      wait_until_drained(5000, "waves after BIST");
      traffic_burst(500, "traffic after BIST");
    endtask

    static task automatic run_test();
      case (test_name)
        "workload": test_workload(1'b0);
        "workload4": test_workload(1'b1);
        "latency": test_latency();
        "bist": test_bist();
        "bist_fault": test_bist_fault();
        "bist_fill": test_bist_fill();
        "resets": test_resets();
        "reset_sweep": test_reset_sweep();
        "invalidate": test_invalidate();
        "fills": test_fills();
        "races": test_races();
        "replay": test_replay();
        "backpressure": test_backpressure();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass


  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    // about twice each run's length
    case (test_name)
      "latency": watchdog_cycles = 4000;
      "resets": watchdog_cycles = 14000;
      "replay": watchdog_cycles = 20000;
      "workload", "workload4": watchdog_cycles = 15000;
      "races": watchdog_cycles = 24000;
      "fills": watchdog_cycles = 18000;
      "invalidate": watchdog_cycles = 25000;
      "bist_fill": watchdog_cycles = 30000;
      "backpressure": watchdog_cycles = 40000;
      "bist", "bist_fault": watchdog_cycles = 60000;
      "reset_sweep": watchdog_cycles = 180000;
      default: watchdog_cycles = 200000;
    endcase
    rng_gen = seed_stream(seed, 1);
    rng_l2 = seed_stream(seed, 2);
    rng_ret = seed_stream(seed, 3);
    rng_ahb = seed_stream(seed, 4);
    rng_test = seed_stream(seed, 5);
    clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    fab_offset_ps = roll(rng_test, FAB_PERIOD_PS);
    for (int index = 0; index < 256; index++) begin
      wave_open[index] = 1'b0;
      wave_closed[index] = 1'b0;
      wave_count[index] = 0;
      l2_out_valid[index] = 1'b0;
    end
    for (int slice = 0; slice < 4; slice++) begin
      for (int set = 0; set < 64; set++) begin
        set_usage[slice][set] = 0;
      end
    end

    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    ret_ready = 1'b0;
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_id = '0;
    l2_fill_data = '0;
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'b010;
    ahb_wdata = '0;
    $display("run %s seed %0d: clk %0d ps, fab_clk %0d ps at offset %0d ps", test_name, seed,
             clk_high_ps + clk_low_ps, FAB_PERIOD_PS, fab_offset_ps);
    clocks_on = 1'b1;

    test_sequences::power_on_reset();
    test_sequences::run_test();
    test_sequences::final_checks();
    end_run();
  end

endmodule
