module tc_data_ram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  input  logic         bist_select,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic [127:0] bist_write_data
);

  logic         ce_pin;
  logic         we_pin;
  logic [7:0]   address_pin;
  logic [127:0] data_pin;
  logic         gated_clk;

  // bist mux on the macro pins
  assign ce_pin = bist_select ? (bist_read | bist_write) : enable;
  assign we_pin = bist_select ? bist_write : write;
  assign address_pin = bist_select ? bist_address : address;
  assign data_pin = bist_select ? bist_write_data : write_data;

  tc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(ce_pin),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  fakeram_256x128 u_macro (
    .clk(gated_clk),
    .ce_in(ce_pin),
    .we_in(we_pin),
    .addr_in(address_pin),
    .wd_in(data_pin),
    .rd_out(read_data)
  );

endmodule
