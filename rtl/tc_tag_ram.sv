module tc_tag_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        bist_select,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [5:0]  bist_address,
  input  logic [63:0] bist_write_data
);

  logic        ren_pin;
  logic [5:0]  raddr_pin;
  logic        wen_pin;
  logic [5:0]  waddr_pin;
  logic [63:0] wdata_pin;
  logic [63:0] wmask_pin;
  logic        gated_rclk;
  logic        gated_wclk;

  // bist mux on the macro pins
  assign ren_pin = bist_select ? bist_read : read_enable;
  assign raddr_pin = bist_select ? bist_address : read_address;
  assign wen_pin = bist_select ? bist_write : write_enable;
  assign waddr_pin = bist_select ? bist_address : write_address;
  assign wdata_pin = bist_select ? bist_write_data : write_data;
  assign wmask_pin = bist_select ? '1 : write_mask;

  tc_clock_gate u_read_clock_gate (
    .clk(clk),
    .enable(ren_pin),
    .test_mode(test_mode),
    .gated_clk(gated_rclk)
  );

  tc_clock_gate u_write_clock_gate (
    .clk(clk),
    .enable(wen_pin),
    .test_mode(test_mode),
    .gated_clk(gated_wclk)
  );

  fakeregfile_64x64 u_macro (
    .rclk(gated_rclk),
    .ren_in(ren_pin),
    .raddr_in(raddr_pin),
    .rdata_out(read_data),
    .wclk(gated_wclk),
    .wen_in(wen_pin),
    .waddr_in(waddr_pin),
    .wdata_in(wdata_pin),
    .wmask_in(wmask_pin)
  );

endmodule
