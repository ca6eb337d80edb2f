// Scan shift through every chain of a stitched netlist, lane or top
`timescale 1ns / 1ps

// A grade of its own gives its module names ahead of this file.
`ifndef LANE_MODULE
`define LANE_MODULE acq_lane
`endif
`ifndef TOP_MODULE
`define TOP_MODULE acq_top
`endif

// Drives a random bit stream into each chain and compares scan_out with the stream
// delayed by the chain's length (+lengthN) and inverted where +invertN is 1. scan_in
// changes at the falling edge of scan_clk and scan_out is sampled 1 ns before the next
// rising edge, after the lockup latch at the chain's end has opened.
module scan_shift_check #(
  parameter int CHAINS = 8
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam realtime HALF = 5ns;

  int  length [CHAINS];
  bit  invert [CHAINS];
  int  compared [CHAINS];
  int  mismatches [CHAINS];
  int  unknown [CHAINS];
  int  first_bad [CHAINS];
  int  first_known [CHAINS];
  bit  stream [CHAINS][];
  int  cycles;
  int  longest;
  int  failures;

  initial begin
    scan_clk = 1'b0;
    scan_in = 'x;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "no polarity for chain %0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      first_bad[chain] = -1;
      first_known[chain] = -1;
    end

    // Every chain is filled and emptied once with known bits.
    cycles = 2 * longest + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        stream[chain][cycle] = 1'($urandom);
      end
    end
    $display("shifting %0d cycles, longest chain %0d", cycles, longest);

    #(2 * HALF);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_clk = 1'b1;
      #HALF;
      scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #(HALF - 1ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (cycle >= length[chain]) begin
          compare(chain, cycle);
        end
      end
      #1ns;
    end

    // per-chain results
    failures = 0;
    // The first known output comes after exactly the chain's length from the flops' X start.
    $display("%5s %8s %12s %8s %11s %8s %10s  %s", "chain", "length", "first known", "cycles", "mismatches",
             "unknown", "first bad", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit pass = compared[chain] > 0 && mismatches[chain] == 0 && unknown[chain] == 0;
      failures += !pass;
      $display("%5d %8d %12d %8d %11d %8d %10d  %s", chain, length[chain], first_known[chain], compared[chain],
               mismatches[chain], unknown[chain], first_bad[chain], pass ? "PASS" : "FAIL");
    end
    if (failures > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

  function automatic void compare(int chain, int cycle);
    logic expected;
    logic seen;
    expected = stream[chain][cycle - length[chain]] ^ invert[chain];
    seen = scan_out[chain];
    compared[chain]++;
    if ($isunknown(seen)) begin
      unknown[chain]++;
    end else if (seen !== expected) begin
      mismatches[chain]++;
    end else begin
      return;
    end
    if (first_bad[chain] < 0) begin
      first_bad[chain] = cycle;
    end
  endfunction

endmodule

// The lane: the top drives clk_smp from scan_clk in this mode, and scan_mode puts
// scan_clk on the ADC side. The reset stays released.
module scan_lane_tb;

  logic       scan_clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_shift_check #(.CHAINS(8)) u_check (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  `LANE_MODULE dut (
    .clk_smp          (scan_clk),
    .clk_adc          (1'b0),
    .adc_data         (8'h00),
    .scan_clk         (scan_clk),
    .scan_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .rst_smp_n        (1'b1),
    .half_phase       (1'b0),
    .ctl_mode         (2'd0),
    .ctl_start        (1'b0),
    .ctl_half_m1      (5'd0),
    .ctl_window_m2    (2'd0),
    .ctl_symbols_m1   (5'd0),
    .ctl_code         (62'd0),
    .ctl_align        (1'b0),
    .ctl_shift        (3'd0),
    .ctl_track_phase  (5'd0),
    .ctl_track_offset (5'd0),
    .ctl_tap_valid    (1'b0),
    .ctl_tap_phase    (5'd0),
    .ctl_tap_offset   (5'd0),
    .ctl_err_clear    (1'b0),
    .str_data         (),
    .str_valid        (),
    .trk_valid        (),
    .trk_early        (),
    .trk_late         (),
    .trk_prompt_i     (),
    .trk_prompt_q     (),
    .sts_ebuf_run     (),
    .sts_ebuf_error   ()
  );

endmodule

// The top: scan_clk reaches every root through the clock multiplexers. The functional
// clocks are stopped and both resets stay released.
module scan_top_tb;

  logic       scan_clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_shift_check #(.CHAINS(8)) u_check (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  `TOP_MODULE dut (
    .clk_smp    (1'b0),
    .rst_smp_n  (1'b1),
    .clk_adc0   (1'b0),
    .adc0_data  (8'h00),
    .clk_adc1   (1'b0),
    .adc1_data  (8'h00),
    .clk_adc2   (1'b0),
    .adc2_data  (8'h00),
    .clk_adc3   (1'b0),
    .adc3_data  (8'h00),
    .clk_adc4   (1'b0),
    .adc4_data  (8'h00),
    .clk_adc5   (1'b0),
    .adc5_data  (8'h00),
    .clk_adc6   (1'b0),
    .adc6_data  (8'h00),
    .clk_adc7   (1'b0),
    .adc7_data  (8'h00),
    .hclk       (1'b0),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      (13'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (),
    .hreadyout  (),
    .hresp      (),
    .toa_valid  (),
    .toa_index  (),
    .toa_energy (),
    .toa_early  (),
    .toa_late   (),
    .toa_shift  (),
    .toa_phase  (),
    .irq        (),
    .scan_clk   (scan_clk),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
