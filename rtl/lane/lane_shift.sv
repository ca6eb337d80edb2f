// Sample delay line and shift mux
module lane_shift (
  input  logic            clk,
  input  logic [7:0]      read_sample,
  input  logic            align,
  input  logic [2:0]      shift,
  output logic [3:0][7:0] taps
);

  // delay[0] is the shifter input register. A window of four samples at a
  // shift of 7 reaches back to delay[10].
  logic [7:0] align_sample;
  logic [7:0] delay [11];

  always_ff @(posedge clk) begin
    align_sample <= read_sample;
    delay[0] <= align ? align_sample : read_sample;
    for (int index = 1; index < 11; index++) begin
      delay[index] <= delay[index-1];
    end
  end

  // taps[j] is the shifted stream j samples back
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      taps[j] = delay[4'(shift) + 4'(j)];
    end
  end

endmodule
