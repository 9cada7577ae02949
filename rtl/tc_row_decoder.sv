module tc_row_decoder (
  input  logic         enable,
  input  logic [7:0]   row,
  output logic [255:0] lines
);

  // two 4-to-16 predecoders, so the 256 outputs share their terms
  logic [15:0] upper;
  logic [15:0] lower;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      upper[index] = row[7:4] == 4'(index);
      lower[index] = enable && row[3:0] == 4'(index);
    end
    for (int line = 0; line < 256; line++) begin
      lines[line] = upper[line / 16] && lower[line % 16];
    end
  end

endmodule
