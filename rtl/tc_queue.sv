module tc_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int PEEK_BITS = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic [$clog2(DEPTH+1)-1:0] next_count,
  output logic [PEEK_BITS-1:0]       next_head
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [DEPTH-1:0]      read_lines;
  logic [INDEX_BITS-1:0] write_index;

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // both counts are prepared, so a late push only selects
  logic [$clog2(DEPTH+1)-1:0] count_pushed;
  logic [$clog2(DEPTH+1)-1:0] count_kept;

  assign count_pushed = pop ? count : count + 1'b1;
  assign count_kept = pop ? count - 1'b1 : count;
  assign next_count = push ? count_pushed : count_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lines <= DEPTH'(1);
      write_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= advance(write_index);
      end
      if (pop) begin
        read_lines <= {read_lines[DEPTH-2:0], read_lines[DEPTH-1]};
      end
      count <= next_count;
    end
  end

  // the free entry at the write index is written whether or not the push comes, so
  // the push enables only the index and the count
  always_ff @(posedge clk) begin
    if (count != ($clog2(DEPTH+1))'(DEPTH)) begin
      entries[write_index] <= push_data;
    end
  end

  // the read pointer is one-hot, so the head is an and-or select
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | (read_lines[entry] ? entries[entry] : '0);
    end
  end

  // low bits of the head as it will stand next cycle
  // a queue left empty by this cycle's pop shows the entry written now, pushed or not
  logic [DEPTH-1:0]     next_lines;
  logic [PEEK_BITS-1:0] next_stored;

  assign next_lines = pop ? {read_lines[DEPTH-2:0], read_lines[DEPTH-1]} : read_lines;

  always_comb begin
    next_stored = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      next_stored = next_stored | (next_lines[entry] ? entries[entry][PEEK_BITS-1:0] : '0);
    end
  end

  assign next_head = (count_kept == '0) ? push_data[PEEK_BITS-1:0] : next_stored;

  // checks
`ifndef SYNTHESIS
  // the state is random until the first reset, so the checks start after rst_n is first seen low
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(push && count == ($clog2(DEPTH+1))'(DEPTH)));
  one_head: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot(read_lines));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && count == 0));
`endif

endmodule
