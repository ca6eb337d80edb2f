// Kogge-Stone adder with carry-in
module lane_prefix_add #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];

  // bit generate and propagate, carry-in as the generate below bit 0
  assign half_sum = a ^ b;
  assign group_propagate[0] = half_sum;
  assign group_generate[0][0] = (a[0] & b[0]) | (half_sum[0] & carry_in);
  assign group_generate[0][WIDTH-1:1] = a[WIDTH-1:1] & b[WIDTH-1:1];

  // prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_merge
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index]
            | (group_propagate[level][bit_index] & group_generate[level][bit_index-SPAN]);
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index]
            & group_propagate[level][bit_index-SPAN];
      end else begin : g_pass
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index];
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index];
      end
    end
  end

  // sum
  assign sum[0] = half_sum[0] ^ carry_in;
  assign sum[WIDTH-1:1] = half_sum[WIDTH-1:1] ^ group_generate[LEVELS][WIDTH-2:0];

endmodule
