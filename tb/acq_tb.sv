// Self-checking top-level testbench of acq_top
//
// Runs (one plusargs entry each, from the repository root):
//   "+test=workload"
//   "+test=track_late"
//   "+test=track_early"
//   "+test=short_slot"
//   "+test=snapshot"
//   "+test=reset_smp"
//   "+test=reset_ahb"
//   "+test=ahb"
//   "+test=ebuf"
//   "+test=loss"
//   "+test=slot4"
//   "+test=track_wrap"
// +test=model checks the reference model alone and is not one of the runs.
// +scan_period_ns=10 lets ebuf run scan_clk in scan mode, as the lane level's run does.
module acq_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import acq_bench_pkg::*;

  acq_top_if top ();
  acq_ahb_if ahb ();
  acq_adc_if adc[8] ();

  acq_top dut (
    .clk_smp    (top.clk_smp),
    .rst_smp_n  (top.rst_smp_n),
    .clk_adc0   (adc[0].clk),
    .adc0_data  (adc[0].data),
    .clk_adc1   (adc[1].clk),
    .adc1_data  (adc[1].data),
    .clk_adc2   (adc[2].clk),
    .adc2_data  (adc[2].data),
    .clk_adc3   (adc[3].clk),
    .adc3_data  (adc[3].data),
    .clk_adc4   (adc[4].clk),
    .adc4_data  (adc[4].data),
    .clk_adc5   (adc[5].clk),
    .adc5_data  (adc[5].data),
    .clk_adc6   (adc[6].clk),
    .adc6_data  (adc[6].data),
    .clk_adc7   (adc[7].clk),
    .adc7_data  (adc[7].data),
    .hclk       (ahb.hclk),
    .hresetn    (ahb.hresetn),
    .hsel       (ahb.hsel),
    .haddr      (ahb.haddr),
    .htrans     (ahb.htrans),
    .hwrite     (ahb.hwrite),
    .hsize      (ahb.hsize),
    .hwdata     (ahb.hwdata),
    .hready     (ahb.hready),
    .hrdata     (ahb.hrdata),
    .hreadyout  (ahb.hreadyout),
    .hresp      (ahb.hresp),
    .toa_valid  (top.toa_valid),
    .toa_index  (top.toa_index),
    .toa_energy (top.toa_energy),
    .toa_early  (top.toa_early),
    .toa_late   (top.toa_late),
    .toa_shift  (top.toa_shift),
    .toa_phase  (top.toa_phase),
    .irq        (top.irq),
    .scan_clk   (top.scan_clk),
    .scan_mode  (top.scan_mode),
    .scan_en    (top.scan_en),
    .scan_in    (8'h00),
    .scan_out   (top.scan_out)
  );

  acq_bench bench;

  for (genvar lane = 0; lane < 8; lane++) begin : g_adc
    initial begin
      #(1);
      bench.run_adc(lane, adc[lane]);
    end
  end

  initial begin
    bench = new(top, ahb);
    bench.main();
  end

endmodule
