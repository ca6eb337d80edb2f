// |I| + |Q| saturated to 16 bits, with |Q| formed a stage earlier
module lane_magnitude (
  input  logic [15:0] value_i,
  input  logic [15:0] absolute_q,
  output logic [15:0] magnitude
);

  logic        negative_i;
  logic [15:0] ones_i;
  logic [16:0] total;

  // |I| as its one's complement, with the missing 1 as the carry-in
  assign negative_i = value_i[15];
  assign ones_i = value_i ^ {16{negative_i}};
  assign total = {1'b0, ones_i} + {1'b0, absolute_q} + {16'd0, negative_i};

  assign magnitude = total[16] ? 16'hFFFF : total[15:0];

endmodule
