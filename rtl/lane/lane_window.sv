// Pulse-window sum of 2, 3 or 4 shifted samples, I and Q apart
module lane_window (
  input  logic            clk,
  input  logic [1:0]      window_m2,
  input  logic [3:0][7:0] taps,
  output logic [5:0]      window_i,
  output logic [5:0]      window_q
);

  logic [3:0][5:0] term_i;
  logic [3:0][5:0] term_q;
  logic [3:0]      used;

  // taps[0] is the window's last sample, so a short window drops the oldest
  assign used[0] = 1'b1;
  assign used[1] = 1'b1;
  assign used[2] = window_m2 != 2'd0;
  assign used[3] = window_m2[1];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      term_i[j] = {{2{taps[j][7]}}, taps[j][7:4]} & {6{used[j]}};
      term_q[j] = {{2{taps[j][3]}}, taps[j][3:0]} & {6{used[j]}};
    end
  end

  always_ff @(posedge clk) begin
    window_i <= term_i[0] + term_i[1] + term_i[2] + term_i[3];
    window_q <= term_q[0] + term_q[1] + term_q[2] + term_q[3];
  end

endmodule
