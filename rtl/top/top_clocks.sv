// Clock roots, the clock gate for clk_half, reset synchronizers and the sample counter.
// clk_half is clk_smp gated every second cycle, so each of its rising edges is a clk_smp
// edge in simulation as well as in silicon. It stops low while the sample reset is held,
// but only after two more clk_half edges, so every clk_half register sees its reset.
// After the release the gate starts first and the clk_half reset follows two clk_half
// edges later, which also resets those registers where the clock never ran during the
// reset, as at power-up.
module top_clocks (
  input  logic        clk_smp,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        hclk,
  input  logic        rst_smp_n,
  input  logic        hresetn,
  input  logic        lane0_run,
  output logic        clk_smp_root,
  output logic        clk_half,
  output logic        hclk_root,
  output logic        half_phase,
  output logic        rst_smp_sync_n,
  output logic        rst_half_n,
  output logic        rst_smp_hclk_n,
  output logic        hresetn_half_n,
  output logic [31:0] time_count
);

  // clock roots
  acq_clock_mux u_smp_mux (
    .clk_func (clk_smp),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (clk_smp_root)
  );

  // In scan mode every register of the block runs from the clk_smp root, so that the
  // shift clock keeps the functional trees' insertion everywhere.
  acq_clock_mux u_hclk_mux (
    .clk_func (hclk),
    .clk_test (clk_smp_root),
    .select   (scan_mode),
    .clk_out  (hclk_root)
  );

  // sample-domain reset
  acq_reset_sync u_smp_reset (
    .clk       (clk_smp_root),
    .rst_in_n  (rst_smp_n),
    .rst_out_n (rst_smp_sync_n)
  );

  // divide by two
  logic [7:0] release_chain;
  logic       divider;

  always_ff @(posedge clk_smp_root) begin
    release_chain <= {release_chain[6:0], rst_smp_sync_n};
  end

  // The gate's enable is 1 in every odd cycle, so clk_half rises at the start of every
  // even cycle. half_phase trails it by one cycle, which makes it 1 in every even cycle
  // and 0 while the clock is stopped.
  always_ff @(posedge clk_smp_root) begin
    if (!release_chain[2]) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  always_ff @(posedge clk_smp_root) begin
    half_phase <= divider;
  end

  // The gate's test enable lets every clk_smp edge through in scan mode, where the
  // divider is on a chain.
  acq_clock_gate u_half_gate (
    .clk         (clk_smp_root),
    .enable      (divider),
    .test_enable (scan_mode),
    .clk_out     (clk_half)
  );

  // The half-rate reset asserts with the sample reset and is released at the end of the
  // even cycle that follows the second clk_half edge after the gate starts. clk_half is
  // synchronous to clk_smp, so it needs no synchronizer of its own.
  assign rst_half_n = rst_smp_sync_n && release_chain[7];

  // handshake resets, each taken into the other domain
  acq_reset_sync u_hclk_smp_reset (
    .clk       (hclk_root),
    .rst_in_n  (rst_smp_n),
    .rst_out_n (rst_smp_hclk_n)
  );

  acq_reset_sync u_half_bus_reset (
    .clk       (clk_half),
    .rst_in_n  (hresetn),
    .rst_out_n (hresetn_half_n)
  );

  // sample counter: sample 0 of lane 0 reaches its shifter input register at the edge
  // that raises sts_ebuf_run, so TIME is 0 in that cycle and 1 in the next
  logic        time_running;
  logic        advance;
  logic [15:0] time_low;
  logic [15:0] time_high;
  logic        low_full;
  logic [31:0] time_next;

  // The run flag comes from lane 0 at the west end of the strip, so it only enables
  // the count. The upper half counts on a carry registered a cycle ahead.
  assign advance = time_running || lane0_run;
  assign time_next[15:0] = time_low + {15'b0, advance};
  assign time_next[31:16] = time_high + {15'b0, advance && low_full};

  always_ff @(posedge clk_smp_root) begin
    if (!rst_smp_sync_n) begin
      time_running <= 1'b0;
      time_low <= '0;
      time_high <= '0;
      low_full <= 1'b0;
    end else begin
      time_running <= advance;
      time_low <= time_next[15:0];
      time_high <= time_next[31:16];
      low_full <= advance ? (time_low == 16'hFFFE) : (time_low == 16'hFFFF);
    end
  end

  assign time_count = {time_high, time_low};

endmodule
