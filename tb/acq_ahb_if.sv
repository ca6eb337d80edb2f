// AHB-Lite signals between the bench's master and the slave port
interface acq_ahb_if;

  timeunit 1ps;
  timeprecision 1ps;

  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [12:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // single slave on the bus
  assign hready = hreadyout;

  // hclk, started by the bench like clk_smp
  longint      hclk_period = 0;
  longint      hclk_first_edge = 0;

  initial begin
    hclk = 1'b0;
    wait (hclk_period > 0);
    #(hclk_first_edge - $time);
    forever begin
      hclk = 1'b1;
      #(hclk_period / 2);
      hclk = 1'b0;
      #(hclk_period - hclk_period / 2);
    end
  end

endinterface
