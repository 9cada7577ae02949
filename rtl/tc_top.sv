module tc_top
  import tc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              fab_clk,
  input  logic                              fab_rst_n,
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [SCAN_PORTS-1:0]             scan_in,
  output logic [SCAN_PORTS-1:0]             scan_out,

  input  logic                              req_valid,
  output logic                              req_ready,
  input  logic [LANES-1:0]                  req_lane_valid,
  input  logic [LANES*LINE_BITS-1:0]        req_line,
  input  logic [LANES*WORD_SEL_BITS-1:0]    req_word,
  input  logic [WAVE_TAG_BITS-1:0]          req_wave,
  input  logic [QUAD_BITS-1:0]              req_quad,
  input  logic                              req_last,
  input  logic [INFO_BITS-1:0]              req_info,

  output logic                              ret_valid,
  input  logic                              ret_ready,
  output logic [LINE_DATA_BITS-1:0]         ret_data,
  output logic [LANES-1:0]                  ret_lane_valid,
  output logic [WAVE_TAG_BITS-1:0]          ret_wave,
  output logic [QUAD_BITS-1:0]              ret_quad,
  output logic                              ret_last,
  output logic [INFO_BITS-1:0]              ret_info,

  output logic                              l2_req_valid,
  output logic [L2_ID_BITS+LINE_BITS-1:0]   l2_req_data,
  input  logic                              l2_req_credit,
  input  logic                              l2_fill_valid,
  input  logic [L2_ID_BITS-1:0]             l2_fill_id,
  input  logic [LINE_DATA_BITS-1:0]         l2_fill_data,
  output logic                              l2_fill_credit,

  input  logic                              ahb_sel,
  input  logic [11:0]                       ahb_addr,
  input  logic [1:0]                        ahb_trans,
  input  logic                              ahb_write,
  input  logic [2:0]                        ahb_size,
  input  logic [31:0]                       ahb_wdata,
  input  logic                              ahb_ready,
  output logic                              ahb_readyout,
  output logic [31:0]                       ahb_rdata,
  output logic                              ahb_resp
);

  localparam int SLOT_DATA_BITS = 64;

  // core reset
  logic              core_rst_n;
  logic [SLICES-1:0] slice_rst_n;

  tc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  always_ff @(posedge clk) begin
    slice_rst_n <= {SLICES{core_rst_n}};
  end

  // scan chains of the top itself are stitched after synthesis
  logic unused_scan_in;

  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;
  assign unused_scan_in = ^scan_in[TOP_SCAN_CHAINS-1:0];

  // slice links
  logic [SLICES-1:0]                       lk_valid;
  logic [SLICES*SLICE_LINE_BITS-1:0]       lk_line;
  logic [SLICES*LANES-1:0]                 lk_lanes;
  logic [SLICES*LANES*WORD_SEL_BITS-1:0]   lk_words;
  logic [SLICES*SLOT_BITS-1:0]             lk_slot;
  logic [SLICES-1:0]                       lk_credit;
  logic [SLICES-1:0]                       rt_valid;
  logic [SLICES*SLOT_BITS-1:0]             rt_slot;
  logic [SLICES*RETURN_LANES-1:0]          rt_lane_valid;
  logic [SLICES*RETURN_LANES*2-1:0]        rt_lane_num;
  logic [SLICES*RETURN_LANES*WORD_BITS-1:0] rt_data;
  logic [SLICES-1:0]                       rt_credit;
  logic [SLICES-1:0]                       ms_valid;
  logic [SLICES*MSHR_ID_BITS-1:0]          ms_entry;
  logic [SLICES*SLICE_LINE_BITS-1:0]       ms_line;
  logic [SLICES-1:0]                       ms_credit;
  logic [SLICES-1:0]                       fl_valid;
  logic [SLICES*MSHR_ID_BITS-1:0]          fl_entry;
  logic [LINE_DATA_BITS-1:0]               fl_data;
  logic [SLICES-1:0]                       fl_credit;
  logic [SLICES-1:0]                       ctl_invalidate;
  logic [SLICES-1:0]                       ctl_idle;
  logic [SLICES-1:0]                       ctl_bist_start;
  logic [SLICES-1:0]                       ctl_bist_done;
  logic [SLICES*SLICE_MACROS-1:0]          ctl_bist_fail;
  logic [SLICES-1:0]                       ctl_fill_error;

  // control registers at the slice boundary
  // The fail bits need no register of their own here: the BIST result register captures them while done is
  // high, and fill error is the OR of the four flags taken into one flop.
  logic                           slice_invalidate;
  logic                           slice_bist_start;
  logic [SLICES-1:0]              slice_idle;
  logic [SLICES-1:0]              slice_bist_done;
  logic                           fill_error;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctl_invalidate <= '0;
      ctl_bist_start <= '0;
      slice_idle <= '0;
      slice_bist_done <= '0;
      fill_error <= 1'b0;
    end else begin
      ctl_invalidate <= {SLICES{slice_invalidate}};
      ctl_bist_start <= {SLICES{slice_bist_start}};
      slice_idle <= ctl_idle;
      slice_bist_done <= ctl_bist_done;
      fill_error <= |ctl_fill_error;
    end
  end

  // request port and distributor
  logic                           hold_requests;
  logic                           hold_after_last;
  logic                           requests_held;
  logic                           lookups_empty;
  logic                           fills_empty;
  logic                           slots_empty;
  logic                           bist_active;

  logic                           quad_valid;
  logic [LANES-1:0]               quad_lane_valid;
  logic [LANES*LINE_BITS-1:0]     quad_line;
  logic [LANES*WORD_SEL_BITS-1:0] quad_word;
  logic [WAVE_TAG_BITS-1:0]       quad_wave;
  logic [QUAD_BITS-1:0]           quad_number;
  logic                           quad_last;
  logic [INFO_BITS-1:0]           quad_info;
  logic                           quad_moved;
  logic                           merged_valid;
  logic [LANES-1:0]               merged_lanes;
  logic [WAVE_TAG_BITS-1:0]       merged_wave;
  logic                           merged_first;
  logic                           merged_last;
  logic [INFO_BITS-1:0]           merged_info;
  logic                           quad_taken;

  logic                           slot_available;
  logic [SLOT_BITS-1:0]           slot_id;
  logic                           wave_available;

  tc_req_port u_req_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .block_ready(&slice_rst_n),
    .hold_requests(hold_requests),
    .hold_after_last(hold_after_last),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_lane_valid(req_lane_valid),
    .req_line(req_line),
    .req_word(req_word),
    .req_wave(req_wave),
    .req_quad(req_quad),
    .req_last(req_last),
    .req_info(req_info),
    .quad_valid(quad_valid),
    .quad_lane_valid(quad_lane_valid),
    .quad_line(quad_line),
    .quad_word(quad_word),
    .quad_wave(quad_wave),
    .quad_number(quad_number),
    .quad_last(quad_last),
    .quad_info(quad_info),
    .quad_taken(quad_moved),
    .requests_held(requests_held)
  );

  tc_distributor u_distributor (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_active(bist_active),
    .hold_requests(hold_requests),
    .quad_valid(quad_valid),
    .quad_lane_valid(quad_lane_valid),
    .quad_line(quad_line),
    .quad_word(quad_word),
    .quad_wave(quad_wave),
    .quad_number(quad_number),
    .quad_last(quad_last),
    .quad_info(quad_info),
    .quad_moved(quad_moved),
    .merged_valid(merged_valid),
    .merged_lanes(merged_lanes),
    .merged_wave(merged_wave),
    .merged_first(merged_first),
    .merged_last(merged_last),
    .merged_info(merged_info),
    .quad_taken(quad_taken),
    .slot_available(slot_available),
    .slot_id(slot_id),
    .wave_available(wave_available),
    .lk_valid(lk_valid),
    .lk_line(lk_line),
    .lk_lanes(lk_lanes),
    .lk_words(lk_words),
    .lk_slot(lk_slot),
    .lk_credit(lk_credit),
    .lookups_empty(lookups_empty)
  );

  // return crossbar, scoreboard and return port
  logic [LANES-1:0]              slot_write_enable;
  logic [LANES*SLOT_BITS-1:0]    slot_write_address;
  logic [LANES*WORD_BITS-1:0]    slot_write_data;
  logic [LANES-1:0]              event_valid;
  logic [LANES*SLOT_BITS-1:0]    event_slot;
  logic                          slot_read_enable;
  logic [SLOT_BITS-1:0]          slot_read_address;
  logic [LINE_DATA_BITS-1:0]     slot_data;
  logic                          port_free;
  logic                          port_empty;
  logic                          read_valid;
  logic [LANES-1:0]              read_lanes;
  logic [QUAD_BITS-1:0]          read_quad;
  logic                          read_last;
  logic [WAVE_TAG_BITS-1:0]      read_wave;
  logic [INFO_BITS-1:0]          read_info;

  tc_return_xbar u_return_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rt_valid(rt_valid),
    .rt_slot(rt_slot),
    .rt_lane_valid(rt_lane_valid),
    .rt_lane_num(rt_lane_num),
    .rt_data(rt_data),
    .rt_credit(rt_credit),
    .write_enable(slot_write_enable),
    .write_address(slot_write_address),
    .write_data(slot_write_data),
    .event_valid(event_valid),
    .event_slot(event_slot)
  );

  tc_scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_active(bist_active),
    .slot_available(slot_available),
    .slot_id(slot_id),
    .wave_available(wave_available),
    .quad_offered(merged_valid),
    .alloc_valid(quad_taken),
    .alloc_first(merged_first),
    .alloc_last(merged_last),
    .alloc_lanes(merged_lanes),
    .alloc_tag(merged_wave),
    .alloc_info(merged_info),
    .event_valid(event_valid),
    .event_slot(event_slot),
    .read_enable(slot_read_enable),
    .read_address(slot_read_address),
    .quad_valid(read_valid),
    .quad_lanes(read_lanes),
    .quad_number(read_quad),
    .quad_last(read_last),
    .quad_wave(read_wave),
    .quad_info(read_info),
    .port_free(port_free),
    .port_empty(port_empty),
    .slots_empty(slots_empty)
  );

  tc_ret_port u_ret_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_active(bist_active),
    .quad_valid(read_valid),
    .quad_lanes(read_lanes),
    .quad_number(read_quad),
    .quad_last(read_last),
    .quad_wave(read_wave),
    .quad_info(read_info),
    .slot_data(slot_data),
    .port_free(port_free),
    .port_empty(port_empty),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ret_data(ret_data),
    .ret_lane_valid(ret_lane_valid),
    .ret_wave(ret_wave),
    .ret_quad(ret_quad),
    .ret_last(ret_last),
    .ret_info(ret_info)
  );

  // slot arrays: lane k in arrays 2k (bits 63:0) and 2k+1 (bits 127:64), row = slot
  logic                      top_bist_start;
  logic                      unused_bist_running;
  logic                      top_bist_done;
  logic [TOP_MACROS-1:0]     top_bist_fail;
  logic [SLOT_BITS-1:0]      bist_address;
  logic                      bist_write;
  logic [SLOT_DATA_BITS-1:0] bist_write_data;
  logic                      bist_read;

  // the engine compares the return port register, two cycles after it drives a read
  tc_bist_engine #(
    .ADDR_BITS(SLOT_BITS),
    .DATA_BITS(SLOT_DATA_BITS),
    .MACROS(TOP_MACROS),
    .LATENCY(2)
  ) u_slot_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(top_bist_start),
    .running(unused_bist_running),
    .done(top_bist_done),
    .address(bist_address),
    .write_enable(bist_write),
    .write_data(bist_write_data),
    .read_enable(bist_read),
    .read_data(ret_data),
    .fail(top_bist_fail)
  );

  tc_slot_ram u_slot0 (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(slot_read_enable),
    .read_address(slot_read_address),
    .read_data(slot_data[SLOT_DATA_BITS*0 +: SLOT_DATA_BITS]),
    .write_enable(slot_write_enable[0]),
    .write_address(slot_write_address[SLOT_BITS*0 +: SLOT_BITS]),
    .write_data(slot_write_data[WORD_BITS*0 + SLOT_DATA_BITS*0 +: SLOT_DATA_BITS]),
    .write_mask('1),
    .bist_select(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  tc_slot_ram u_slot1 (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(slot_read_enable),
    .read_address(slot_read_address),
    .read_data(slot_data[SLOT_DATA_BITS*1 +: SLOT_DATA_BITS]),
    .write_enable(slot_write_enable[0]),
    .write_address(slot_write_address[SLOT_BITS*0 +: SLOT_BITS]),
    .write_data(slot_write_data[WORD_BITS*0 + SLOT_DATA_BITS*1 +: SLOT_DATA_BITS]),
    .write_mask('1),
    .bist_select(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  tc_slot_ram u_slot2 (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(slot_read_enable),
    .read_address(slot_read_address),
    .read_data(slot_data[SLOT_DATA_BITS*2 +: SLOT_DATA_BITS]),
    .write_enable(slot_write_enable[1]),
    .write_address(slot_write_address[SLOT_BITS*1 +: SLOT_BITS]),
    .write_data(slot_write_data[WORD_BITS*1 + SLOT_DATA_BITS*0 +: SLOT_DATA_BITS]),
    .write_mask('1),
    .bist_select(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  tc_slot_ram u_slot3 (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(slot_read_enable),
    .read_address(slot_read_address),
    .read_data(slot_data[SLOT_DATA_BITS*3 +: SLOT_DATA_BITS]),
    .write_enable(slot_write_enable[1]),
    .write_address(slot_write_address[SLOT_BITS*1 +: SLOT_BITS]),
    .write_data(slot_write_data[WORD_BITS*1 + SLOT_DATA_BITS*1 +: SLOT_DATA_BITS]),
    .write_mask('1),
    .bist_select(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  tc_slot_ram u_slot4 (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(slot_read_enable),
    .read_address(slot_read_address),
    .read_data(slot_data[SLOT_DATA_BITS*4 +: SLOT_DATA_BITS]),
    .write_enable(slot_write_enable[2]),
    .write_address(slot_write_address[SLOT_BITS*2 +: SLOT_BITS]),
    .write_data(slot_write_data[WORD_BITS*2 + SLOT_DATA_BITS*0 +: SLOT_DATA_BITS]),
    .write_mask('1),
    .bist_select(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  tc_slot_ram u_slot5 (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(slot_read_enable),
    .read_address(slot_read_address),
    .read_data(slot_data[SLOT_DATA_BITS*5 +: SLOT_DATA_BITS]),
    .write_enable(slot_write_enable[2]),
    .write_address(slot_write_address[SLOT_BITS*2 +: SLOT_BITS]),
    .write_data(slot_write_data[WORD_BITS*2 + SLOT_DATA_BITS*1 +: SLOT_DATA_BITS]),
    .write_mask('1),
    .bist_select(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  tc_slot_ram u_slot6 (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(slot_read_enable),
    .read_address(slot_read_address),
    .read_data(slot_data[SLOT_DATA_BITS*6 +: SLOT_DATA_BITS]),
    .write_enable(slot_write_enable[3]),
    .write_address(slot_write_address[SLOT_BITS*3 +: SLOT_BITS]),
    .write_data(slot_write_data[WORD_BITS*3 + SLOT_DATA_BITS*0 +: SLOT_DATA_BITS]),
    .write_mask('1),
    .bist_select(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  tc_slot_ram u_slot7 (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(slot_read_enable),
    .read_address(slot_read_address),
    .read_data(slot_data[SLOT_DATA_BITS*7 +: SLOT_DATA_BITS]),
    .write_enable(slot_write_enable[3]),
    .write_address(slot_write_address[SLOT_BITS*3 +: SLOT_BITS]),
    .write_data(slot_write_data[WORD_BITS*3 + SLOT_DATA_BITS*1 +: SLOT_DATA_BITS]),
    .write_mask('1),
    .bist_select(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  // l2 port
  tc_l2_port u_l2_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .ms_valid(ms_valid),
    .ms_entry(ms_entry),
    .ms_line(ms_line),
    .ms_credit(ms_credit),
    .fl_valid(fl_valid),
    .fl_entry(fl_entry),
    .fl_data(fl_data),
    .fl_credit(fl_credit),
    .l2_req_valid(l2_req_valid),
    .l2_req_data(l2_req_data),
    .l2_req_credit(l2_req_credit),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_id(l2_fill_id),
    .l2_fill_data(l2_fill_data),
    .l2_fill_credit(l2_fill_credit),
    .fills_empty(fills_empty)
  );

  // control
  logic              cmd_req;
  logic [1:0]        cmd_code;
  logic              cmd_ack;
  logic              core_busy;
  logic              bist_done;
  logic [MACROS-1:0] bist_result;

  tc_ahb_regs u_ahb_regs (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .cmd_req(cmd_req),
    .cmd_code(cmd_code),
    .cmd_ack(cmd_ack),
    .core_busy(core_busy),
    .bist_done(bist_done),
    .fill_error(fill_error),
    .bist_result(bist_result)
  );

  tc_bist_ctrl u_bist_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .cmd_req(cmd_req),
    .cmd_code(cmd_code),
    .cmd_ack(cmd_ack),
    .core_busy(core_busy),
    .bist_done(bist_done),
    .bist_result(bist_result),
    .hold_requests(hold_requests),
    .hold_after_last(hold_after_last),
    .requests_held(requests_held),
    .lookups_empty(lookups_empty),
    .fills_empty(fills_empty),
    .slots_empty(slots_empty),
    .slice_idle(slice_idle),
    .slice_invalidate(slice_invalidate),
    .slice_bist_start(slice_bist_start),
    .slice_bist_done(slice_bist_done),
    .slice_bist_fail(ctl_bist_fail),
    .bist_active(bist_active),
    .top_bist_start(top_bist_start),
    .top_bist_done(top_bist_done),
    .top_bist_fail(top_bist_fail)
  );

  // slices
  tc_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*0 +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*0 +: SLICE_SCAN_CHAINS]),
    .lk_valid(lk_valid[0]),
    .lk_line(lk_line[SLICE_LINE_BITS*0 +: SLICE_LINE_BITS]),
    .lk_lanes(lk_lanes[LANES*0 +: LANES]),
    .lk_words(lk_words[LANES*WORD_SEL_BITS*0 +: LANES*WORD_SEL_BITS]),
    .lk_slot(lk_slot[SLOT_BITS*0 +: SLOT_BITS]),
    .lk_credit(lk_credit[0]),
    .rt_valid(rt_valid[0]),
    .rt_slot(rt_slot[SLOT_BITS*0 +: SLOT_BITS]),
    .rt_lane_valid(rt_lane_valid[RETURN_LANES*0 +: RETURN_LANES]),
    .rt_lane_num(rt_lane_num[RETURN_LANES*2*0 +: RETURN_LANES*2]),
    .rt_data(rt_data[RETURN_LANES*WORD_BITS*0 +: RETURN_LANES*WORD_BITS]),
    .rt_credit(rt_credit[0]),
    .ms_valid(ms_valid[0]),
    .ms_entry(ms_entry[MSHR_ID_BITS*0 +: MSHR_ID_BITS]),
    .ms_line(ms_line[SLICE_LINE_BITS*0 +: SLICE_LINE_BITS]),
    .ms_credit(ms_credit[0]),
    .fl_valid(fl_valid[0]),
    .fl_entry(fl_entry[MSHR_ID_BITS*0 +: MSHR_ID_BITS]),
    .fl_data(fl_data),
    .fl_credit(fl_credit[0]),
    .ctl_invalidate(ctl_invalidate[0]),
    .ctl_idle(ctl_idle[0]),
    .ctl_bist_start(ctl_bist_start[0]),
    .ctl_bist_done(ctl_bist_done[0]),
    .ctl_bist_fail(ctl_bist_fail[SLICE_MACROS*0 +: SLICE_MACROS]),
    .ctl_fill_error(ctl_fill_error[0])
  );

  tc_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*1 +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*1 +: SLICE_SCAN_CHAINS]),
    .lk_valid(lk_valid[1]),
    .lk_line(lk_line[SLICE_LINE_BITS*1 +: SLICE_LINE_BITS]),
    .lk_lanes(lk_lanes[LANES*1 +: LANES]),
    .lk_words(lk_words[LANES*WORD_SEL_BITS*1 +: LANES*WORD_SEL_BITS]),
    .lk_slot(lk_slot[SLOT_BITS*1 +: SLOT_BITS]),
    .lk_credit(lk_credit[1]),
    .rt_valid(rt_valid[1]),
    .rt_slot(rt_slot[SLOT_BITS*1 +: SLOT_BITS]),
    .rt_lane_valid(rt_lane_valid[RETURN_LANES*1 +: RETURN_LANES]),
    .rt_lane_num(rt_lane_num[RETURN_LANES*2*1 +: RETURN_LANES*2]),
    .rt_data(rt_data[RETURN_LANES*WORD_BITS*1 +: RETURN_LANES*WORD_BITS]),
    .rt_credit(rt_credit[1]),
    .ms_valid(ms_valid[1]),
    .ms_entry(ms_entry[MSHR_ID_BITS*1 +: MSHR_ID_BITS]),
    .ms_line(ms_line[SLICE_LINE_BITS*1 +: SLICE_LINE_BITS]),
    .ms_credit(ms_credit[1]),
    .fl_valid(fl_valid[1]),
    .fl_entry(fl_entry[MSHR_ID_BITS*1 +: MSHR_ID_BITS]),
    .fl_data(fl_data),
    .fl_credit(fl_credit[1]),
    .ctl_invalidate(ctl_invalidate[1]),
    .ctl_idle(ctl_idle[1]),
    .ctl_bist_start(ctl_bist_start[1]),
    .ctl_bist_done(ctl_bist_done[1]),
    .ctl_bist_fail(ctl_bist_fail[SLICE_MACROS*1 +: SLICE_MACROS]),
    .ctl_fill_error(ctl_fill_error[1])
  );

  tc_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*2 +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*2 +: SLICE_SCAN_CHAINS]),
    .lk_valid(lk_valid[2]),
    .lk_line(lk_line[SLICE_LINE_BITS*2 +: SLICE_LINE_BITS]),
    .lk_lanes(lk_lanes[LANES*2 +: LANES]),
    .lk_words(lk_words[LANES*WORD_SEL_BITS*2 +: LANES*WORD_SEL_BITS]),
    .lk_slot(lk_slot[SLOT_BITS*2 +: SLOT_BITS]),
    .lk_credit(lk_credit[2]),
    .rt_valid(rt_valid[2]),
    .rt_slot(rt_slot[SLOT_BITS*2 +: SLOT_BITS]),
    .rt_lane_valid(rt_lane_valid[RETURN_LANES*2 +: RETURN_LANES]),
    .rt_lane_num(rt_lane_num[RETURN_LANES*2*2 +: RETURN_LANES*2]),
    .rt_data(rt_data[RETURN_LANES*WORD_BITS*2 +: RETURN_LANES*WORD_BITS]),
    .rt_credit(rt_credit[2]),
    .ms_valid(ms_valid[2]),
    .ms_entry(ms_entry[MSHR_ID_BITS*2 +: MSHR_ID_BITS]),
    .ms_line(ms_line[SLICE_LINE_BITS*2 +: SLICE_LINE_BITS]),
    .ms_credit(ms_credit[2]),
    .fl_valid(fl_valid[2]),
    .fl_entry(fl_entry[MSHR_ID_BITS*2 +: MSHR_ID_BITS]),
    .fl_data(fl_data),
    .fl_credit(fl_credit[2]),
    .ctl_invalidate(ctl_invalidate[2]),
    .ctl_idle(ctl_idle[2]),
    .ctl_bist_start(ctl_bist_start[2]),
    .ctl_bist_done(ctl_bist_done[2]),
    .ctl_bist_fail(ctl_bist_fail[SLICE_MACROS*2 +: SLICE_MACROS]),
    .ctl_fill_error(ctl_fill_error[2])
  );

  tc_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*3 +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*3 +: SLICE_SCAN_CHAINS]),
    .lk_valid(lk_valid[3]),
    .lk_line(lk_line[SLICE_LINE_BITS*3 +: SLICE_LINE_BITS]),
    .lk_lanes(lk_lanes[LANES*3 +: LANES]),
    .lk_words(lk_words[LANES*WORD_SEL_BITS*3 +: LANES*WORD_SEL_BITS]),
    .lk_slot(lk_slot[SLOT_BITS*3 +: SLOT_BITS]),
    .lk_credit(lk_credit[3]),
    .rt_valid(rt_valid[3]),
    .rt_slot(rt_slot[SLOT_BITS*3 +: SLOT_BITS]),
    .rt_lane_valid(rt_lane_valid[RETURN_LANES*3 +: RETURN_LANES]),
    .rt_lane_num(rt_lane_num[RETURN_LANES*2*3 +: RETURN_LANES*2]),
    .rt_data(rt_data[RETURN_LANES*WORD_BITS*3 +: RETURN_LANES*WORD_BITS]),
    .rt_credit(rt_credit[3]),
    .ms_valid(ms_valid[3]),
    .ms_entry(ms_entry[MSHR_ID_BITS*3 +: MSHR_ID_BITS]),
    .ms_line(ms_line[SLICE_LINE_BITS*3 +: SLICE_LINE_BITS]),
    .ms_credit(ms_credit[3]),
    .fl_valid(fl_valid[3]),
    .fl_entry(fl_entry[MSHR_ID_BITS*3 +: MSHR_ID_BITS]),
    .fl_data(fl_data),
    .fl_credit(fl_credit[3]),
    .ctl_invalidate(ctl_invalidate[3]),
    .ctl_idle(ctl_idle[3]),
    .ctl_bist_start(ctl_bist_start[3]),
    .ctl_bist_done(ctl_bist_done[3]),
    .ctl_bist_fail(ctl_bist_fail[SLICE_MACROS*3 +: SLICE_MACROS]),
    .ctl_fill_error(ctl_fill_error[3])
  );

endmodule
