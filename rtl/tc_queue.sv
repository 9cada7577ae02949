module tc_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // both counts are prepared, so a late push only selects
  logic [$clog2(DEPTH+1)-1:0] count_pushed;
  logic [$clog2(DEPTH+1)-1:0] count_kept;

  assign count_pushed = pop ? count : count + 1'b1;
  assign count_kept = pop ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= advance(write_index);
      end
      if (pop) begin
        read_index <= advance(read_index);
      end
      count <= push ? count_pushed : count_kept;
    end
  end

  // the free entry at the write index is written whether or not the push comes, so
  // the push enables only the index and the count
  always_ff @(posedge clk) begin
    if (count != ($clog2(DEPTH+1))'(DEPTH)) begin
      entries[write_index] <= push_data;
    end
  end

  assign head = entries[read_index];

  // checks
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && count == ($clog2(DEPTH+1))'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == 0));

endmodule
