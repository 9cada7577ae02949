module tc_line_counters
  import tc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [SET_BITS-1:0] compare_set,
  output logic [WAYS-1:0]     set_full,

  input  logic                increment,
  input  logic [7:0]          increment_row,
  input  logic                decrement,
  input  logic [7:0]          decrement_row,
  input  logic                load,
  input  logic [7:0]          load_row,
  input  logic [3:0]          load_value,

  input  logic [7:0]          victim_row,
  output logic                victim_zero,
  input  logic                fill_write
);

  localparam int LINES = WAYS << SET_BITS;

  logic [LINES-1:0][3:0] counts;
  logic [LINES-1:0]      up;
  logic [LINES-1:0]      down;
  logic [LINES-1:0]      loaded;

  tc_row_decoder u_increment_decoder (
    .enable(increment),
    .row(increment_row),
    .lines(up)
  );

  tc_row_decoder u_decrement_decoder (
    .enable(decrement),
    .row(decrement_row),
    .lines(down)
  );

  tc_row_decoder u_load_decoder (
    .enable(load),
    .row(load_row),
    .lines(loaded)
  );

  // one counter per line; a hit and a decrement on one line cancel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        counts[line] <= (loaded[line] ? load_value : counts[line])
                        + {{3{down[line] && !up[line]}}, up[line] ^ down[line]};
      end
    end
  end

  // counters of the set under compare, cycle 4
  logic [LINES-1:0] full;
  logic [LINES-1:0] zero;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      full[line] = counts[line] == 4'd15;
      zero[line] = counts[line] == 4'd0;
    end
  end

  assign set_full = full[compare_set * WAYS +: WAYS];
  assign victim_zero = zero[victim_row];

  // checks
  no_wrap_up: assert property (@(posedge clk) disable iff (!rst_n)
    !(increment && !(decrement && decrement_row == increment_row) && !(load && load_row == increment_row)) || (counts[increment_row] != 4'd15));
  no_wrap_down: assert property (@(posedge clk) disable iff (!rst_n)
    !(decrement && !(increment && decrement_row == increment_row)) || (counts[decrement_row] != 4'd0));
  no_load_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(load && increment && increment_row == load_row) || (load_value != 4'd15));
  load_on_idle_line: assert property (@(posedge clk) disable iff (!rst_n)
    !load || (counts[load_row] == 4'd0 && !(decrement && decrement_row == load_row)));
  fill_after_last_read: assert property (@(posedge clk) disable iff (!rst_n)
    !fill_write || counts[victim_row] == 4'd0);

endmodule
