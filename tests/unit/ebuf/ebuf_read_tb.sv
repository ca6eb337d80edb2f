`timescale 1ps/100fs

// Read margin of lane_ebuf at ADC phases across the clk_smp period
module ebuf_read_tb;

  localparam int PHASES = 32;
  localparam int HELD_CYCLES = 6;
  localparam int RUN_CYCLES = 60;
  localparam int MIN_READS = 40;

  real period = 833.0;

  logic       clk_smp = 1'b0;
  logic       clk_adc = 1'b0;
  logic       rst_smp_n = 1'b0;
  logic       rst_n;
  logic       rst_adc_n;
  logic       scan_mode = 1'b0;
  logic       error_clear = 1'b0;
  logic [7:0] adc_data = '0;
  logic [7:0] read_sample;
  logic       status_run;
  logic       status_error;

  // The released buffer has no scan_mode port, so the ports are connected by name.
  lane_ebuf dut (.*);

  // lane resets as acq_lane builds them
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  acq_reset_sync u_adc_reset (
    .clk       (clk_adc),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_adc_n)
  );

  // Clocks
  // Each ADC edge comes adc_phase after a clk_smp rising edge. The phase only
  // changes while the sample reset is held.
  real adc_phase = 0.0;
  real last_adc_edge = -1.0e9;

  initial begin
    forever begin
      #(period / 2.0);
      clk_smp = ~clk_smp;
    end
  end

  initial begin
    forever begin
      @(posedge clk_smp);
      #(adc_phase);
      clk_adc = 1'b1;
      last_adc_edge = $realtime;
    end
  end

  always @(posedge clk_adc) begin
    #(period / 2.0);
    clk_adc = 1'b0;
    adc_data = adc_data + 8'd1;
  end

  // Late synchronizer
  // In silicon a pointer that changes shortly before a clk_smp edge can miss the
  // first synchronizer stage and arrive one cycle later. In the late pass, the
  // first stage takes the pointer from before the last ADC edge at every edge
  // that comes less than late_window after it.
  bit         late_pass = 0;
  real        late_window = 0.0;
  logic [2:0] gray_before;

  always @(posedge clk_adc) begin
    gray_before = dut.write_gray;
  end

  always @(posedge clk_smp) begin
    logic [2:0] held;
    held = gray_before;
    if (late_pass && $realtime - last_adc_edge < late_window) begin
      #0.1;
      force dut.u_pointer_sync.stage1 = held;
      #0.1;
      release dut.u_pointer_sync.stage1;
    end
  end

  // Margin monitor
  // A write is the ADC edge that stores entry write_pointer[1:0] while the write
  // side is out of reset. A read is the clk_smp edge that closes a cycle with
  // running at 1 and takes entry read_pointer[1:0]. Both are sampled at their
  // edge, ahead of the registers' updates.
  real written_at [4];
  real read_at [4];
  int  reads = 0;
  int  faults = 0;
  int  phase_index = 0;
  int  phase_faults [2 * PHASES] = '{default: 0};
  real least_after_write [2] = '{1.0e9, 1.0e9};
  real least_before_rewrite [2] = '{1.0e9, 1.0e9};

  function automatic void forget_entries();
    for (int entry = 0; entry < 4; entry++) begin
      written_at[entry] = -1.0;
      read_at[entry] = -1.0;
    end
  endfunction

  // the first fault of each phase is printed
  function automatic void fault(string message);
    faults++;
    phase_faults[late_pass * PHASES + phase_index]++;
    if (phase_faults[late_pass * PHASES + phase_index] == 1) begin
      $display("MARGIN phase %.0f ps%s: %s", adc_phase, late_pass ? ", late synchronizer" : "", message);
    end
  endfunction

  always @(posedge clk_adc) begin
    int  entry;
    real gap;
    if (rst_adc_n !== 1'b1) begin
      forget_entries();
    end else begin
      entry = dut.write_pointer[1:0];
      if (read_at[entry] >= 0.0) begin
        gap = $realtime - read_at[entry];
        if (gap < least_before_rewrite[late_pass]) least_before_rewrite[late_pass] = gap;
        if (gap < period / 4.0) fault($sformatf("entry %0d written again %.0f ps after its read", entry, gap));
      end
      written_at[entry] = $realtime;
      read_at[entry] = -1.0;
    end
  end

  always @(posedge clk_smp) begin
    int  entry;
    real gap;
    if (rst_n === 1'b1 && dut.running === 1'b1) begin
      entry = dut.read_pointer[1:0];
      reads++;
      if (written_at[entry] < 0.0) begin
        fault($sformatf("entry %0d read before any write since the reset", entry));
      end else begin
        gap = $realtime - written_at[entry];
        if (gap < least_after_write[late_pass]) least_after_write[late_pass] = gap;
        if (gap < period / 4.0) fault($sformatf("entry %0d read %.0f ps after its write", entry, gap));
      end
      read_at[entry] = $realtime;
    end
  end

  // Phases
  int errors = 0;

  task automatic run_phase(real phase);
    int reads_before;
    rst_smp_n = 1'b0;
    repeat (HELD_CYCLES) @(negedge clk_smp);
    adc_phase = phase;
    repeat (HELD_CYCLES) @(negedge clk_smp);
    reads_before = reads;
    rst_smp_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk_smp);
    if (reads - reads_before < MIN_READS) begin
      errors++;
      $display("phase %.0f ps%s: %0d reads in %0d cycles", phase, late_pass ? ", late synchronizer" : "",
               reads - reads_before, RUN_CYCLES);
    end
    if (status_run !== 1'b1 || status_error !== 1'b0) begin
      errors++;
      $display("phase %.0f ps%s: status_run %b, status_error %b after %0d cycles", phase,
               late_pass ? ", late synchronizer" : "", status_run, status_error, RUN_CYCLES);
    end
  endtask

  task automatic sweep(bit late, string label);
    int failing = 0;
    late_pass = late;
    for (int index = 0; index < PHASES; index++) begin
      phase_index = index;
      run_phase((real'(index) + 0.5) * period / real'(PHASES));
    end
    for (int index = 0; index < PHASES; index++) begin
      if (phase_faults[late * PHASES + index] > 0) failing++;
    end
    $display("%s: least margin %.0f ps after the write, %.0f ps before the rewrite (limit %.0f ps), %0d of %0d phases short",
             label, least_after_write[late], least_before_rewrite[late], period / 4.0, failing, PHASES);
  endtask

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) period = period_ns * 1000.0;
    late_window = period / 8.0;
    forget_entries();
    sweep(1'b0, "prompt synchronizer");
    sweep(1'b1, "late synchronizer");
    if (faults > 0 || errors > 0) begin
      $error("EBUF READ FAIL: %0d margin faults, %0d other errors", faults, errors);
    end else begin
      $display("EBUF READ PASS");
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $error("EBUF READ FAIL: watchdog");
    $finish;
  end

endmodule
