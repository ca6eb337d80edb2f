// 16-bit word plus a signed 6-bit window term and a carry.
// Above bit 5 the term is only its sign, so the upper ten bits are the word's
// own, one more or one less. Those three are formed beside the six-bit prefix
// adder, and its carry picks one of them.
module lane_window_add (
  input  logic [15:0] word,
  input  logic [5:0]  term,
  input  logic        carry_in,
  output logic [15:0] sum
);

  // Low six bits, carry out in bit 6
  logic [6:0] low;

  lane_prefix_add #(
    .WIDTH (7)
  ) u_low (
    .a        ({1'b0, word[5:0]}),
    .b        ({1'b0, term}),
    .carry_in (carry_in),
    .sum      (low)
  );

  // Upper ten bits, plus or minus one
  logic [9:0] upper;
  logic [9:0] ones_below;
  logic [9:0] zeros_below;
  logic [9:0] increment;
  logic [9:0] decrement;
  logic [9:0] with_carry;
  logic [9:0] without_carry;

  assign upper = word[15:6];
  assign ones_below[0] = 1'b1;
  assign zeros_below[0] = 1'b1;

  for (genvar index = 1; index < 10; index++) begin : g_below
    assign ones_below[index] = &upper[index-1:0];
    assign zeros_below[index] = ~|upper[index-1:0];
  end

  assign increment = upper ^ ones_below;
  assign decrement = upper ^ zeros_below;

  // A negative term adds all ones above bit 5, which is one less
  assign with_carry = term[5] ? upper : increment;
  assign without_carry = term[5] ? decrement : upper;

  assign sum[5:0] = low[5:0];
  assign sum[15:6] = low[6] ? with_carry : without_carry;

endmodule
