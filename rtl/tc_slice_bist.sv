module tc_slice_bist
  import tc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              start,
  output logic                              active,
  output logic                              second_pair,
  output logic                              finish,
  output logic                              done,
  output logic [SLICE_MACROS-1:0]           fail,

  output logic [LANES-1:0]                  bank_read,
  output logic [LANES-1:0]                  bank_write,
  output logic [7:0]                        bank_address,
  output logic [WORD_BITS-1:0]              bank_write_data,
  input  logic [RETURN_LANES*WORD_BITS-1:0] return_data,

  output logic                              tag_read,
  output logic                              tag_write,
  output logic [SET_BITS-1:0]               tag_address,
  output logic [63:0]                       tag_write_data,
  input  logic [1:0][63:0]                  tag_read_data
);

  // banks in two passes through the return register lanes
  logic       bank_start;
  logic       bank_running;
  logic       bank_done;
  logic       bank_read_enable;
  logic       bank_write_enable;
  logic [1:0] bank_fail;
  logic [1:0] first_pair_fail;

  assign bank_start = start || (active && !second_pair && bank_done);

  tc_bist_engine #(
    .ADDR_BITS(8),
    .DATA_BITS(WORD_BITS),
    .MACROS(2),
    .LATENCY(2)
  ) u_bank_engine (
    .clk(clk),
    .rst_n(rst_n),
    .start(bank_start),
    .running(bank_running),
    .done(bank_done),
    .address(bank_address),
    .write_enable(bank_write_enable),
    .write_data(bank_write_data),
    .read_enable(bank_read_enable),
    .read_data(return_data),
    .fail(bank_fail)
  );

  assign bank_read = second_pair ? {bank_read_enable, bank_read_enable, 2'b00} : {2'b00, bank_read_enable, bank_read_enable};
  assign bank_write = second_pair ? {bank_write_enable, bank_write_enable, 2'b00} : {2'b00, bank_write_enable, bank_write_enable};

  // tag arrays in parallel, compared through capture registers on the array outputs
  logic [1:0][63:0] tag_capture;
  logic             tag_running;
  logic             tag_done;
  logic [1:0]       tag_fail;

  always_ff @(posedge clk) begin
    if (active) begin
      tag_capture <= tag_read_data;
    end
  end

  tc_bist_engine #(
    .ADDR_BITS(SET_BITS),
    .DATA_BITS(64),
    .MACROS(2),
    .LATENCY(2)
  ) u_tag_engine (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .running(tag_running),
    .done(tag_done),
    .address(tag_address),
    .write_enable(tag_write),
    .write_data(tag_write_data),
    .read_enable(tag_read),
    .read_data(tag_capture),
    .fail(tag_fail)
  );

  // sequence
  assign finish = active && second_pair && bank_done && tag_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      second_pair <= 1'b0;
      done <= 1'b0;
      fail <= '0;
      first_pair_fail <= '0;
    end else if (start) begin
      active <= 1'b1;
      second_pair <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else if (active && !second_pair && bank_done) begin
      second_pair <= 1'b1;
      first_pair_fail <= bank_fail;
    end else if (finish) begin
      active <= 1'b0;
      second_pair <= 1'b0;
      done <= 1'b1;
      fail <= {tag_fail, bank_fail, first_pair_fail};
    end
  end

  // checks
`ifndef SYNTHESIS
  // the state is random until the first reset, so the checks start after rst_n is first seen low
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  engines_idle_when_inactive: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    active || (!bank_running && !tag_running));
`endif

endmodule
