module tc_tag_pipe
  import tc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       issue_valid,
  input  logic [SLICE_LINE_BITS-1:0] issue_line,
  input  logic [LANES-1:0]           issue_lanes,
  input  logic [2*LANES-1:0]         issue_words,
  input  logic [SLOT_BITS-1:0]       issue_slot,
  input  logic [9:0]                 issue_first_beat,
  input  logic [9:0]                 issue_second_beat,
  input  logic [(1 << SET_BITS)-1:0] issue_set_lines,

  output logic                       tag_read_enable,
  output logic [SET_BITS-1:0]        tag_read_address,
  input  logic [1:0][63:0]           tag_read_data,
  output logic [1:0]                 tag_write_enable,
  output logic [SET_BITS-1:0]        tag_write_address,
  output logic [63:0]                tag_write_data,
  output logic [63:0]                tag_write_mask,

  output logic                       compare_valid,
  output logic [SLICE_LINE_BITS-1:0] compare_line,
  output logic [SLOT_BITS-1:0]       compare_slot,
  output logic [LANES-1:0]           compare_lanes,
  output logic [2*LANES-1:0]         compare_words,
  output logic [9:0]                 compare_first_beat,
  output logic [9:0]                 compare_second_beat,
  output logic [WAYS-1:0]            hit_ways,
  output logic [1:0]                 hit_way,

  input  logic                       clear_all,
  input  logic                       reserve,
  input  logic [WAYS-1:0]            pointer_ways,
  input  logic                       validate,
  input  logic [7:0]                 validate_row,
  input  logic [(1 << SET_BITS)-1:0] victim_set_lines,
  output logic [WAYS-1:0]            victim_set_valid,

  input  logic                       tag_write,
  input  logic [7:0]                 tag_write_row,
  input  logic [TAG_BITS-1:0]        tag_write_tag
);

  localparam int SETS = 1 << SET_BITS;

  // tag read, cycle 3
  assign tag_read_enable = issue_valid;
  assign tag_read_address = issue_line[SET_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= issue_valid;
    end
  end

  // the set is also held one-hot, so the valid-bit select of cycle 4 is an and-or tree
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      compare_set_lines <= issue_set_lines;
      compare_line <= issue_line;
      compare_slot <= issue_slot;
      compare_lanes <= issue_lanes;
      compare_words <= issue_words;
      compare_first_beat <= issue_first_beat;
      compare_second_beat <= issue_second_beat;
    end
  end

  // valid bits by {set, way}
  // a reserved way is always invalid, so the reserved state is the fill
  // register's victim and needs no flop of its own
  logic [SETS-1:0]      compare_set_lines;
  logic [SETS*WAYS-1:0] valid_bits;
  logic [SETS*WAYS-1:0] reserve_lines;
  logic [SETS*WAYS-1:0] validate_lines;

  // only a full set's round-robin way is cleared, because an invalid victim is clear already
  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      reserve_lines[set * WAYS +: WAYS] = (reserve && victim_set_lines[set] && valid_bits[set * WAYS +: WAYS] == '1)
                                          ? pointer_ways : '0;
    end
  end

  tc_row_decoder u_validate_decoder (
    .enable(validate),
    .row(validate_row),
    .lines(validate_lines)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || clear_all) begin
      valid_bits <= '0;
    end else begin
      valid_bits <= (valid_bits & ~reserve_lines) | validate_lines;
    end
  end

  always_comb begin
    victim_set_valid = '0;
    for (int set = 0; set < SETS; set++) begin
      victim_set_valid = victim_set_valid | (victim_set_lines[set] ? valid_bits[set * WAYS +: WAYS] : '0);
    end
  end

  // 4-way compare, cycle 4
  logic [TAG_BITS-1:0]      compare_tag;
  logic [WAYS-1:0]          set_valid;
  logic [WAYS*TAG_BITS-1:0] way_tags;

  assign compare_tag = compare_line[SLICE_LINE_BITS-1:SET_BITS];

  always_comb begin
    set_valid = '0;
    for (int set = 0; set < SETS; set++) begin
      set_valid = set_valid | (compare_set_lines[set] ? valid_bits[set * WAYS +: WAYS] : '0);
    end
  end

  assign way_tags = {tag_read_data[1], tag_read_data[0]};

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      hit_ways[way] = set_valid[way] && (way_tags[TAG_BITS * way +: TAG_BITS] == compare_tag);
    end
    hit_way = {hit_ways[3] | hit_ways[2], hit_ways[3] | hit_ways[1]};
  end

  // tag write of a fill into its victim's field
  assign tag_write_enable[0] = tag_write && !tag_write_row[1];
  assign tag_write_enable[1] = tag_write && tag_write_row[1];
  assign tag_write_address = tag_write_row[7:2];
  assign tag_write_data = {tag_write_tag, tag_write_tag};
  assign tag_write_mask = tag_write_row[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // checks
`ifndef SYNTHESIS
  // the state is random until the first reset, so the checks start after rst_n is first seen low
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  one_way_hits: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !compare_valid || (hit_ways & (hit_ways - 1'b1)) == '0);
  no_reserve_of_invalid_set: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(reserve && validate));
`endif

endmodule
