package tc_tb_pkg;

  // one quad as offered on the request port
  typedef struct packed {
    logic [3:0] lanes;
    logic [159:0] line;
    logic [7:0] word;
    logic [7:0] wave;
    logic [2:0] quad;
    logic last;
    logic [23:0] info;
  } quad_t;

  // one transfer on the ahb bus; ours is low for a transfer to another slave
  typedef struct packed {
    logic ours;
    logic write;
    logic [1:0] trans;
    logic [2:0] size;
    logic [11:0] addr;
    logic [31:0] wdata;
  } ahb_op_t;

  typedef struct packed {
    logic aborted;
    logic resp;
    logic [31:0] rdata;
    int unsigned fab_cycle;
    int unsigned core_cycle;
  } ahb_result_t;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_RESULT = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h5443_0100;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_ABORTED = 2;
  localparam int STATUS_CORE_RESET = 3;
  localparam int STATUS_FILL_ERROR = 4;

  function automatic logic [63:0] scramble(input logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 30);
    x = x * 64'hbf58_476d_1ce4_e5b9;
    x = x ^ (x >> 27);
    x = x * 64'h94d0_49bb_1331_11eb;
    x = x ^ (x >> 31);
    return x;
  endfunction

  // l2 memory: a fixed function of line, word and the memory version
  function automatic logic [127:0] texel(input logic [39:0] line, input logic [1:0] word, input int version);
    logic [63:0] key;
    key = {line, word, version[5:0], 16'h5a3c};
    return {scramble(key ^ 64'h0123_4567_89ab_cdef), scramble(key)};
  endfunction

  function automatic logic [511:0] line_data(input logic [39:0] line, input int version);
    logic [511:0] data;
    for (int word = 0; word < 4; word++) begin
      data[128*word +: 128] = texel(line, word[1:0], version);
    end
    return data;
  endfunction

  // xorshift64, one state per stream
  function automatic logic [31:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic logic [63:0] seed_stream(input int seed, input int stream);
    logic [63:0] state;
    state = scramble({32'(seed), 32'(stream)} ^ 64'h9e37_79b9_7f4a_7c15);
    if (state == 64'd0) begin
      state = 64'd1;
    end
    return state;
  endfunction

endpackage
