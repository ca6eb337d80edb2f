// Clock gate: the kit's integrated cell, whose latch holds the enable while clk is high.
// Built from the kit cell so that constraints can name u_icg/GCLK.
module acq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_out)
  );

endmodule
