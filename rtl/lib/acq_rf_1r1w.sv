// 1R1W register file macro of the kit, both ports on one clock
module acq_rf_1r1w #(
  parameter int DEPTH = 64,
  parameter int ADDR_BITS = 6
) (
  input  logic                 clk,
  input  logic                 read_enable,
  input  logic [ADDR_BITS-1:0] read_address,
  output logic [63:0]          read_data,
  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_address,
  input  logic [63:0]          write_data,
  input  logic [63:0]          write_mask
);

  // DEPTH 0 leaves the place empty, so that a lane with fewer macros keeps
  // the same instance names.
  if (DEPTH == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .raddr_in  (read_address[5:0]),
      .ren_in    (read_enable),
      .rdata_out (read_data),
      .wclk      (clk),
      .waddr_in  (write_address[5:0]),
      .wen_in    (write_enable),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end else if (DEPTH == 128) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .raddr_in  (read_address[6:0]),
      .ren_in    (read_enable),
      .rdata_out (read_data),
      .wclk      (clk),
      .waddr_in  (write_address[6:0]),
      .wen_in    (write_enable),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end else begin : g_none
    assign read_data = '0;
  end

endmodule
