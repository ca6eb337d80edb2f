// Clocks, reset and result ports of acq_top as the bench sees them
interface acq_top_if;

  timeunit 1ps;
  timeprecision 1ps;

  logic        clk_smp;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic        rst_smp_n;
  logic        toa_valid;
  logic [9:0]  toa_index;
  logic [31:0] toa_energy;
  logic [31:0] toa_early;
  logic [31:0] toa_late;
  logic [2:0]  toa_shift;
  logic        toa_phase;
  logic        irq;
  logic [7:0]  scan_out;

  // clk_smp runs from this process once the bench has set its period. It must not be
  // driven from the bench's class: Verilator then evaluated the clock gate of clk_half
  // after the clk_smp registers had taken their new values, so at a shared edge the
  // clk_half registers captured those new values.
  longint      smp_period = 0;
  longint      smp_first_edge = 0;
  longint      smp_edges = 0;

  initial begin
    clk_smp = 1'b0;
    wait (smp_period > 0);
    #(smp_first_edge - $time);
    forever begin
      smp_edges++;
      clk_smp = 1'b1;
      #(smp_period / 2);
      clk_smp = 1'b0;
      #(smp_period - smp_period / 2);
    end
  end

  // scan_clk is generated here too, because in scan mode it clocks clk_half through the
  // same gate. Setting scan_period to 0 stops it low at the end of its cycle.
  longint      scan_period = 0;
  longint      scan_first_edge = 0;
  longint      scan_edges = 0;

  initial begin
    scan_clk = 1'b0;
    forever begin
      wait (scan_period > 0);
      if (scan_first_edge > $time) #(scan_first_edge - $time);
      while (scan_period > 0) begin
        scan_edges++;
        scan_clk = 1'b1;
        #(scan_period / 2);
        scan_clk = 1'b0;
        #(scan_period - scan_period / 2);
      end
    end
  end

endinterface
