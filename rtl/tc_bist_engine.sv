module tc_bist_engine #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 128,
  parameter int MACROS = 2,
  parameter int LATENCY = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  output logic                         running,
  output logic                         done,
  output logic [ADDR_BITS-1:0]         address,
  output logic                         write_enable,
  output logic [DATA_BITS-1:0]         write_data,
  output logic                         read_enable,
  input  logic [MACROS*DATA_BITS-1:0]  read_data,
  output logic [MACROS-1:0]            fail
);

  // march c- elements: 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                 issuing;
  logic                 checkerboard;
  logic [2:0]           element;
  logic                 second_op;
  logic                 write_even;
  logic                 write_odd;

  logic                 next_checkerboard;
  logic [2:0]           next_element;
  logic                 next_second_op;
  logic [ADDR_BITS-1:0] next_address;
  logic                 final_op;
  logic                 next_read;
  logic                 next_value;

  // sequencer
  always_comb begin
    logic two_ops;
    logic descending;
    logic [ADDR_BITS-1:0] end_address;

    two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
    descending = (element == 3'd3) || (element == 3'd4);
    end_address = descending ? '0 : '1;

    next_checkerboard = checkerboard;
    next_element = element;
    next_second_op = 1'b0;
    next_address = address;
    final_op = 1'b0;

    if (two_ops && !second_op) begin
      next_second_op = 1'b1;
    end else if (address != end_address) begin
      next_address = descending ? address - 1'b1 : address + 1'b1;
    end else if (element == LAST_ELEMENT) begin
      next_element = 3'd0;
      next_checkerboard = 1'b1;
      final_op = checkerboard;
      next_address = '0;
    end else begin
      next_element = element + 3'd1;
      next_address = (next_element == 3'd3 || next_element == 3'd4) ? '1 : '0;
    end

    // reads expect the inverse of what the element writes
    next_read = (next_element != 3'd0) && !next_second_op;
    next_value = next_read ? !next_element[0] : next_element[0];
  end

  // operation registers, so the macro pins see flops and the bist mux only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      checkerboard <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= '0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      write_even <= 1'b0;
      write_odd <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
      checkerboard <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= '0;
      write_enable <= 1'b1;
      read_enable <= 1'b0;
      write_even <= 1'b0;
      write_odd <= 1'b0;
    end else if (issuing) begin
      issuing <= !final_op;
      checkerboard <= next_checkerboard;
      element <= next_element;
      second_op <= next_second_op;
      address <= next_address;
      write_enable <= !final_op && !next_read;
      read_enable <= !final_op && next_read;
      write_even <= next_value ^ (next_checkerboard & next_address[0]);
      write_odd <= next_value ^ (next_checkerboard & !next_address[0]);
    end
  end

  always_comb begin
    for (int i = 0; i < DATA_BITS; i++) begin
      write_data[i] = i[0] ? write_odd : write_even;
    end
  end

  // expected data follows each read to the compare cycle
  logic [LATENCY-1:0] check_pipe;
  logic [LATENCY-1:0] final_pipe;
  logic [LATENCY-1:0] even_pipe;
  logic [LATENCY-1:0] odd_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      check_pipe <= '0;
      final_pipe <= '0;
      even_pipe <= '0;
      odd_pipe <= '0;
    end else begin
      check_pipe[0] <= read_enable;
      final_pipe[0] <= issuing && final_op;
      even_pipe[0] <= write_even;
      odd_pipe[0] <= write_odd;
      for (int stage = 1; stage < LATENCY; stage++) begin
        check_pipe[stage] <= check_pipe[stage-1];
        final_pipe[stage] <= final_pipe[stage-1];
        even_pipe[stage] <= even_pipe[stage-1];
        odd_pipe[stage] <= odd_pipe[stage-1];
      end
    end
  end

  // compare
  logic [DATA_BITS-1:0] expected;
  logic [MACROS-1:0]    mismatch;

  always_comb begin
    for (int i = 0; i < DATA_BITS; i++) begin
      expected[i] = i[0] ? odd_pipe[LATENCY-1] : even_pipe[LATENCY-1];
    end
    for (int m = 0; m < MACROS; m++) begin
      mismatch[m] = |(read_data[m*DATA_BITS +: DATA_BITS] ^ expected);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fail <= '0;
    end else if (check_pipe[LATENCY-1]) begin
      fail <= fail | mismatch;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      done <= 1'b0;
    end else if (final_pipe[LATENCY-1]) begin
      running <= 1'b0;
      done <= 1'b1;
    end
  end

endmodule
