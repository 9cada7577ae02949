module tc_beat_split (
  input  logic [3:0] lanes,
  input  logic [7:0] words,
  output logic [9:0] first_beat,
  output logic [9:0] second_beat
);

  // a beat is {bank of lane 1, bank of lane 0, lane 1, lane 0, valid[1:0]}
  always_comb begin
    logic [1:0] position;
    logic [19:0] beats;
    position = 2'd0;
    beats = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        // fields are written at constant indices: Yosys turns a variable part-select into a shifter with a
        // negative offset, which Verilator reads as offset zero when it simulates the Yosys output
        for (int place = 0; place < 4; place++) begin
          if (position == 2'(place)) begin
            beats[10 * (place / 2) + place % 2] = 1'b1;
            beats[10 * (place / 2) + 2 + 2 * (place % 2) +: 2] = 2'(lane);
            beats[10 * (place / 2) + 6 + 2 * (place % 2) +: 2] = words[2 * lane +: 2];
          end
        end
        position = position + 2'd1;
      end
    end
    first_beat = beats[9:0];
    second_beat = beats[19:10];
  end

endmodule
