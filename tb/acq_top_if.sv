// Clocks, reset and result ports of acq_top as the bench sees them
interface acq_top_if;

  timeunit 1ps;
  timeprecision 1ps;

  logic        clk_smp;
  logic        scan_clk;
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

endinterface
