module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // own time unit, so that the read-data expiry below works under any bench timescale
  timeunit 1ns;
  timeprecision 1ps;

  import tc_macro_fault_pkg::*;

  logic [127:0] memory [0:255];
  realtime      rise_time;
  int unsigned  read_count;

  function automatic logic [127:0] faulty(input logic [127:0] data, input logic [7:0] row);
    logic [127:0] result;
    result = data;
    if (fault_target.len() != 0 && row == 8'(fault_row) && is_target($sformatf("%m"))) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

  // the kit's macro gives read data for one cycle only, so the data turns
  // unknown half a clock after the capturing edge, also when the gated clock
  // stops. The high time is measured on the macro's own clock pin.
  realtime high_time;

  always @(negedge clk) begin
    high_time <= $realtime - rise_time;
  end

  task automatic expire(input int unsigned stamp);
    if (high_time == 0.0) begin
      return;
    end
    fork
      begin
        #(3.0 * high_time);
        if (read_count == stamp) begin
          rd_out = 'x;
        end
      end
    join_none
  endtask

  always @(posedge clk) begin
    rise_time <= $realtime;
    read_count <= read_count + 1;
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= faulty(memory[addr_in], addr_in);
      expire(read_count + 1);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
