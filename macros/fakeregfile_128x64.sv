module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // own time unit, so that the read-data expiry below works under any bench timescale
  timeunit 1ns;
  timeprecision 1ps;

  import tc_macro_fault_pkg::*;

  logic [63:0] memory [0:127];
  realtime     rise_time;
  int unsigned read_count;

  function automatic logic [63:0] faulty(input logic [63:0] data, input logic [6:0] row);
    logic [63:0] result;
    result = data;
    if (fault_target.len() != 0 && row == 7'(fault_row) && is_target($sformatf("%m"))) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

  // the kit's macro gives read data for one cycle only, so the data turns
  // unknown half a clock after the capturing edge, also when the gated clock
  // stops. The high time is measured on the macro's own clock pin.
  realtime high_time;

  always @(negedge rclk) begin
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
          rdata_out = 'x;
        end
      end
    join_none
  endtask

  // a write and a read of one row in one cycle: the read returns the old data
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    rise_time <= $realtime;
    read_count <= read_count + 1;
    if (ren_in) begin
      rdata_out <= faulty(memory[raddr_in], raddr_in);
      expire(read_count + 1);
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
