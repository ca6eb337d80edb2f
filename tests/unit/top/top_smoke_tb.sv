// Smoke test of acq_top: a short search over a planted pulse train, detection, AHB reads
// of the registers, the profile and the snapshot, and a second search that goes on to
// tracking. Monitors check clk_half against clk_smp and the cycles in which the top
// captures the lane outputs and TIME, and measure the tracking latency.
`timescale 1ps / 1ps

module top_smoke_tb;

  import acq_pkg::LANE_PASSES;

  // slot of 8 samples, window of 2, one symbol, pulses of amplitude 5 on I
  localparam int HALF = 4;
  localparam int SLOT = 2 * HALF;
  localparam int INDICES = 31 * HALF;
  localparam int AMPLITUDE = 5;
  localparam int PULSE_AT = 2;

  logic        clk_smp = 1'b0;
  logic        rst_smp_n = 1'b1;
  logic [7:0]  clk_adc = '0;
  logic [7:0]  adc_data [8];
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [12:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        toa_valid;
  logic [9:0]  toa_index;
  logic [31:0] toa_energy;
  logic [31:0] toa_early;
  logic [31:0] toa_late;
  logic [2:0]  toa_shift;
  logic        toa_phase;
  logic        irq;
  logic [7:0]  scan_out;

  int failures = 0;
  int checks = 0;

  // clocks: each ADC clock lags clk_smp by its own part of the period
  always begin
    #417 clk_smp = 1'b1;
    #416 clk_smp = 1'b0;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_adc
    initial begin
      #(417 + 150 + 60 * lane);
      forever begin
        clk_adc[lane] = 1'b1;
        #417;
        clk_adc[lane] = 1'b0;
        #416;
      end
    end
  end

  always begin
    #2500 hclk = ~hclk;
  end

  // code: the length-31 m-sequence of x^5 + x^2 + 1, as +1 and -1
  int code [31];

  initial begin
    logic [4:0] state;
    state = 5'b00001;
    for (int chip = 0; chip < 31; chip++) begin
      code[chip] = state[0] ? -1 : 1;
      state = {state[0] ^ state[2], state[4:1]};
    end
  end

  function automatic int correlation(input int lag);
    int sum;
    sum = 0;
    for (int chip = 0; chip < 31; chip++) begin
      sum += code[chip] * code[(chip + lag + 62) % 31];
    end
    return sum;
  endfunction

  // pulse train, the same on every lane: one pulse a slot, signed by the code, and late
  // by drift samples
  int sample_count [8];
  int drift = 0;

  for (genvar lane = 0; lane < 8; lane++) begin : g_samples
    initial begin
      sample_count[lane] = 0;
      adc_data[lane] = '0;
    end

    always @(posedge clk_adc[lane]) begin
      int position;
      int value;
      position = (sample_count[lane] - drift + 31 * SLOT) % (31 * SLOT);
      value = (position % SLOT == PULSE_AT) ? AMPLITUDE * code[position / SLOT] : 0;
      adc_data[lane] <= {4'(value), 4'b0};
      sample_count[lane] <= sample_count[lane] + 1;
    end
  end

  acq_top dut (
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .clk_adc0   (clk_adc[0]),
    .adc0_data  (adc_data[0]),
    .clk_adc1   (clk_adc[1]),
    .adc1_data  (adc_data[1]),
    .clk_adc2   (clk_adc[2]),
    .adc2_data  (adc_data[2]),
    .clk_adc3   (clk_adc[3]),
    .adc3_data  (adc_data[3]),
    .clk_adc4   (clk_adc[4]),
    .adc4_data  (adc_data[4]),
    .clk_adc5   (clk_adc[5]),
    .adc5_data  (adc_data[5]),
    .clk_adc6   (clk_adc[6]),
    .adc6_data  (adc_data[6]),
    .clk_adc7   (clk_adc[7]),
    .adc7_data  (adc_data[7]),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .toa_valid  (toa_valid),
    .toa_index  (toa_index),
    .toa_energy (toa_energy),
    .toa_early  (toa_early),
    .toa_late   (toa_late),
    .toa_shift  (toa_shift),
    .toa_phase  (toa_phase),
    .irq        (irq),
    .scan_clk   (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // checks
  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      failures++;
      $error("%s: 0x%08h, expected 0x%08h", what, seen, expected);
    end
  endtask

  // AHB master: one transfer at a time, driven and sampled at the falling edge
  task automatic bus(input logic write, input logic [12:0] address, input logic [31:0] data,
                     input logic [2:0] size, output logic [31:0] read_data, output logic error);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (!hreadyout) begin
      @(negedge hclk);
    end
    read_data = hrdata;
    error = hresp;
  endtask

  task automatic write_word(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    bus(1'b1, address, data, 3'd2, unused, error);
    check($sformatf("write 0x%04h response", address), {31'b0, error}, 32'd0);
  endtask

  task automatic read_word(input logic [12:0] address, output logic [31:0] data);
    logic error;
    bus(1'b0, address, 32'd0, 3'd2, data, error);
    check($sformatf("read 0x%04h response", address), {31'b0, error}, 32'd0);
  endtask

  task automatic expect_error(input logic write, input logic [12:0] address, input logic [2:0] size);
    logic [31:0] unused;
    logic error;
    bus(write, address, 32'h0000_0001, size, unused, error);
    check($sformatf("error at 0x%04h", address), {31'b0, error}, 32'd1);
  endtask

  // first result pulse
  logic        toa_seen = 1'b0;
  logic [9:0]  toa_seen_index;
  logic [31:0] toa_seen_energy;
  logic [31:0] toa_seen_early;
  logic [31:0] toa_seen_late;

  always @(negedge clk_smp) begin
    if (toa_valid && !toa_seen) begin
      toa_seen <= 1'b1;
      toa_seen_index <= toa_index;
      toa_seen_energy <= toa_energy;
      toa_seen_early <= toa_early;
      toa_seen_late <= toa_late;
    end
  end

  // clk_half is clk_smp gated: it rises at every second clk_smp rising edge and falls with
  // clk_smp. Checked from the end of the reset on.
  logic monitor_on = 1'b0;
  int   monitor_checks = 0;
  int   monitor_failures = 0;
  int   half_rise_at = -1;
  int   half_rises = 0;
  bit   reset_counting = 1'b0;
  int   reset_edges = 0;

  task automatic monitor(input string what, input bit ok);
    monitor_checks++;
    if (!ok) begin
      monitor_failures++;
      if (monitor_failures <= 10) begin
        $error("%s at %0t", what, $time);
      end
    end
  endtask

  always @(posedge dut.clk_half) begin
    if (monitor_on) begin
      monitor("clk_half rises away from a clk_smp rising edge", ($time - 417) % 833 == 0);
      monitor("clk_half rises other than every second clk_smp cycle", $time - half_rise_at == 1666);
    end
    if (reset_counting && dut.rst_half_n === 1'b0) begin
      reset_edges++;
    end
    half_rise_at = $time;
    half_rises++;
  end

  always @(negedge dut.clk_half) begin
    if (monitor_on) begin
      monitor("clk_half is not high for half a clk_smp cycle", $time - half_rise_at == 416);
    end
  end

  // Lane outputs and TIME, as they were in the previous clk_smp cycle. The top captures
  // them at the clk_half edge that ends that cycle, so in every even cycle the capture
  // registers hold what the lanes showed in the odd cycle before it.
  logic             last_str_valid;
  logic [7:0][95:0] last_str_data;
  logic             last_trk_valid;
  logic [7:0][15:0] last_trk_early;
  logic [7:0][15:0] last_trk_late;
  logic [7:0][15:0] last_trk_prompt_i;
  logic [7:0][15:0] last_trk_prompt_q;
  logic [7:0]       last_ebuf_run;
  logic [7:0]       last_ebuf_error;
  logic [31:0]      last_time;
  logic             time_zero_seen = 1'b0;
  logic             time_at_run = 1'b0;
  int               cycle = 0;

  always @(negedge clk_smp) begin
    bit even;
    cycle++;
    even = (half_rise_at == $time - 416);
    if (monitor_on) begin
      monitor("half_phase differs from the clk_half phase", dut.half_phase === even);
      if (even) begin
        monitor("stream_valid capture", dut.stream_valid === last_str_valid);
        monitor("stream_data capture", dut.stream_data === last_str_data);
        monitor("track_valid capture", dut.track_valid === last_trk_valid);
        monitor("track_early capture", dut.track_early === last_trk_early);
        monitor("track_late capture", dut.track_late === last_trk_late);
        monitor("track_prompt_i capture", dut.track_prompt_i === last_trk_prompt_i);
        monitor("track_prompt_q capture", dut.track_prompt_q === last_trk_prompt_q);
        monitor("ebuf_run capture", dut.ebuf_run === last_ebuf_run);
        monitor("ebuf_error capture", dut.ebuf_error === last_ebuf_error);
        monitor("TIME taken into clk_half", dut.u_regs.time_sample === last_time);
      end
      if (dut.u_clocks.time_running) begin
        monitor("TIME counts one a cycle", dut.time_count === last_time + 32'd1);
      end
    end

    // TIME is 0 in the cycle that starts at the edge raising lane 0's sts_ebuf_run
    if (rst_smp_n && !time_zero_seen && dut.sts_ebuf_run[0] === 1'b1 && last_ebuf_run[0] === 1'b0) begin
      time_zero_seen = 1'b1;
      time_at_run = (dut.time_count === 32'd0);
    end

    last_str_valid = dut.str_valid[0];
    last_str_data = dut.str_data;
    last_trk_valid = dut.trk_valid[0];
    last_trk_early = dut.trk_early;
    last_trk_late = dut.trk_late;
    last_trk_prompt_i = dut.trk_prompt_i;
    last_trk_prompt_q = dut.trk_prompt_q;
    last_ebuf_run = dut.sts_ebuf_run;
    last_ebuf_error = dut.sts_ebuf_error;
    last_time = dut.time_count;
  end

  // T0 of a search is the odd cycle after the even cycle in which the lanes see ctl_start
  // in search mode.
  logic [31:0] expected_t0 = '0;

  always @(negedge clk_smp) begin
    if (monitor_on && dut.half_phase && dut.ctl_start[0] && dut.ctl_mode[0] == 2'd1) begin
      expected_t0 = dut.time_count + 32'd1;
    end
  end

  // span of the captured stream in clk_half cycles, first and last word included
  int stream_first = -1;
  int stream_last = -1;
  int stream_words = 0;

  always @(posedge dut.clk_half) begin
    if (dut.u_seq.readout_start) begin
      stream_first = -1;
      stream_words = 0;
    end else if (dut.u_seq.readout_active && dut.stream_valid) begin
      if (stream_first < 0) begin
        stream_first = cycle;
      end
      stream_last = cycle;
      stream_words++;
    end
  end

  // Tracking latency: from the cycle in which a symbol's last sample leaves lane 0's
  // shifter to the first cycle in which every lane uses the new position. toa_valid
  // must rise at the clk_half edge two clk_smp edges before that.
  logic [12:0] position [8];
  logic [12:0] last_position [8];
  logic        last_toa_valid [3];
  int          track_start = -1;
  int          symbol_end_at = -1;
  int          track_updates = 0;
  int          track_steps = 0;
  int          track_latency_max = 0;

  assign position[0] = dut.u_lane0.position_in_use;
  assign position[1] = dut.u_lane1.position_in_use;
  assign position[2] = dut.u_lane2.position_in_use;
  assign position[3] = dut.u_lane3.position_in_use;
  assign position[4] = dut.u_lane4.position_in_use;
  assign position[5] = dut.u_lane5.position_in_use;
  assign position[6] = dut.u_lane6.position_in_use;
  assign position[7] = dut.u_lane7.position_in_use;

  always @(negedge clk_smp) begin
    int changed;
    changed = 0;
    for (int lane = 0; lane < 8; lane++) begin
      changed += (position[lane] !== last_position[lane]);
    end
    if (!dut.u_seq.track_active) begin
      track_start = -1;
    end else if (track_start < 0) begin
      track_start = cycle;
    end
    if (track_start >= 0 && dut.u_lane0.symbol_end) begin
      symbol_end_at = cycle;
    end
    if (track_start >= 0 && toa_valid && !last_toa_valid[0] && dut.half_phase) begin
      track_updates++;
    end
    // the first position, that of the peak, comes before any update
    if (track_start >= 0 && track_updates > 0 && changed != 0 && symbol_end_at >= track_start) begin
      int latency;
      latency = cycle - symbol_end_at;
      track_steps++;
      track_latency_max = latency > track_latency_max ? latency : track_latency_max;
      monitor("a lane takes a new position apart from the others", changed == 8);
      monitor($sformatf("tracking latency of %0d clk_smp cycles", latency), latency <= 24);
      monitor("new position without toa_valid rising two clk_smp edges before",
              last_toa_valid[2] === 1'b0 && last_toa_valid[1] === 1'b1 && last_toa_valid[0] === 1'b1);
      monitor("toa_shift differs from the shift in use", toa_shift === position[0][12:10]);
    end
    last_toa_valid[2] = last_toa_valid[1];
    last_toa_valid[1] = last_toa_valid[0];
    last_toa_valid[0] = toa_valid;
    last_position = position;
  end

  // In tracking the pulses move one sample later every four symbols. drift changes at
  // a clk_smp edge, which no ADC edge shares, so every lane sees it from the same sample.
  logic drift_on = 1'b0;
  int   drift_timer = 0;

  always @(posedge clk_smp) begin
    if (drift_on) begin
      drift_timer++;
      if (drift_timer == 4 * 31 * SLOT) begin
        drift_timer = 0;
        drift++;
      end
    end
  end

  initial begin
    #60_000_000;
    $error("watchdog");
    $display("SMOKE FAIL");
    $finish;
  end

  initial begin
    logic [31:0] value;
    logic [31:0] peak;
    logic [31:0] peak_energy;
    int          peak_phase;
    int          peak_offset;
    int          sum;

    // resets, asserted with an edge so that the asynchronous clears act at once
    #1;
    rst_smp_n = 1'b0;
    repeat (8) @(posedge hclk);
    hresetn = 1'b1;
    rst_smp_n = 1'b1;
    repeat (4) @(posedge hclk);
    monitor_on = 1'b1;

    read_word(13'h1800, value);
    check("ID", value, 32'h5441_4351);
    read_word(13'h1808, value);
    check("CONFIG reset value", value, 32'h0407_021F);
    read_word(13'h1814, value);
    check("THRESH reset value", value, 32'h0004_8030);

    // refused accesses
    expect_error(1'b1, 13'h1800, 3'd2);
    expect_error(1'b0, 13'h1860, 3'd2);
    expect_error(1'b0, 13'h1FFC, 3'd2);
    expect_error(1'b1, 13'h1858, 3'd2);
    expect_error(1'b1, 13'h185C, 3'd2);
    read_word(13'h1858, value);
    check("SEARCH_CYCLES reset value", value, 32'd0);
    read_word(13'h185C, value);
    check("READOUT_CYCLES reset value", value, 32'd0);
    expect_error(1'b0, 13'h1802, 3'd2);
    expect_error(1'b0, 13'h1804, 3'd1);
    expect_error(1'b1, 13'h0000, 3'd2);

    // settings: S = 8, L = 2, N = 1, shift 0
    write_word(13'h1808, 32'h0000_0003);
    read_word(13'h1808, value);
    check("CONFIG", value, 32'h0000_0003);
    begin
      logic [61:0] bits;
      for (int chip = 0; chip < 31; chip++) begin
        bits[2 * chip +: 2] = (code[chip] > 0) ? 2'b01 : 2'b11;
      end
      write_word(13'h180C, bits[31:0]);
      write_word(13'h1810, {2'b0, bits[61:32]});
      read_word(13'h1810, value);
      check("CODE1", value, {2'b0, bits[61:32]});
    end
    write_word(13'h182C, 32'h0000_0003);

    // search
    write_word(13'h1804, 32'h0000_0001);
    read_word(13'h1824, value);
    check("STATE after START", {29'b0, value[2:0]}, 32'd1);
    expect_error(1'b1, 13'h1808, 3'd2);

    do begin
      read_word(13'h1824, value);
    end while (value[2:0] != 3'd0);
    check("DETECTED", {31'b0, value[4]}, 32'd1);
    check("SNAP_HELD", {31'b0, value[5]}, 32'd1);
    check("irq", {31'b0, irq}, 32'd1);
    read_word(13'h1828, value);
    check("IRQ_STATUS", value, 32'h0000_0022);

    // search and readout lengths: N = 1 symbol of 31 slots, 15 pair rows and 2 words of phase 30
    read_word(13'h1858, value);
    check("SEARCH_CYCLES", value, 32'(LANE_PASSES * 31 * SLOT));
    read_word(13'h185C, value);
    check("READOUT_CYCLES", value, 32'(15 * HALF + (SLOT + 3) / 4));
    check("stream words captured", 32'(stream_words), 32'(15 * HALF + (SLOT + 3) / 4));
    check("stream span captured", 32'((stream_last - stream_first) / 2 + 1), value);
    read_word(13'h1848, value);
    check("SEARCH_T0", value, expected_t0);
    check("TIME is 0 when lane 0 starts", {30'b0, time_zero_seen, time_at_run}, 32'd3);

    // peak and neighbours
    read_word(13'h1838, peak);
    read_word(13'h183C, peak_energy);
    peak_phase = int'(peak[20:16]);
    peak_offset = int'(peak[28:24]);
    check("PEAK index", {22'b0, peak[9:0]}, 32'(HALF * peak_phase + peak_offset));
    check("PEAK_ENERGY", peak_energy, 32'(8 * AMPLITUDE * 31));
    read_word(13'h1840, value);
    check("PEAK_LEFT", value, 32'd0);
    read_word(13'h1844, value);
    check("PEAK_RIGHT", value, 32'd0);
    check("toa_valid seen", {31'b0, toa_seen}, 32'd1);
    check("toa_index", {22'b0, toa_seen_index}, {22'b0, peak[9:0]});
    check("toa_energy", toa_seen_energy, peak_energy);
    check("toa_early", toa_seen_early, 32'd0);
    check("toa_late", toa_seen_late, 32'd0);

    // whole profile
    sum = 0;
    for (int phase = 0; phase < 32; phase++) begin
      for (int offset = 0; offset < 32; offset += (phase < 31 && offset < HALF) ? 1 : 7) begin
        int expected;
        expected = 0;
        if (phase < 31 && offset == peak_offset) begin
          expected = 8 * AMPLITUDE * correlation(phase - peak_phase);
          expected = expected < 0 ? -expected : expected;
        end
        read_word(13'(128 * phase + 4 * offset), value);
        check($sformatf("profile (%0d, %0d)", phase, offset), value, 32'(expected));
        sum += int'(value);
      end
    end
    read_word(13'h1834, value);
    check("NOISE", value, 32'(sum / INDICES));

    // snapshot: tap t is index h - 31 + t
    for (int tap = 0; tap < 64; tap++) begin
      int index;
      int phase;
      int offset;
      int expected;
      index = (int'(peak[9:0]) - 31 + tap + 2 * INDICES) % INDICES;
      phase = index / HALF;
      offset = index % HALF;
      expected = (offset == peak_offset) ? AMPLITUDE * correlation(phase - peak_phase) : 0;
      for (int lane = 0; lane < 8; lane += 7) begin
        read_word(13'(32'h1000 + 32 * tap + 4 * lane), value);
        check($sformatf("snapshot tap %0d lane %0d", tap, lane), value, {16'd0, 16'(expected)});
      end
    end

    // A second search goes on to tracking, with loop gains high enough to follow the
    // drifting pulses within a few symbols. The snapshot is still held, so it is skipped.
    // A window of 3 puts the symbol's last sample in an even cycle, which is the slower
    // case for the loop, because the lane then waits a cycle to load trk_*.
    write_word(13'h1808, 32'h0000_0103);
    write_word(13'h1818, 32'h0000_FFFF);
    write_word(13'h1804, 32'h0000_0201);
    do begin
      read_word(13'h1824, value);
    end while (value[2:0] != 3'd5 && value[2:0] != 3'd0);
    check("STATE tracking", {29'b0, value[2:0]}, 32'd5);
    read_word(13'h1848, value);
    check("SEARCH_T0 of the second search", value, expected_t0);
    read_word(13'h1858, value);
    check("SEARCH_CYCLES of the second search", value, 32'(LANE_PASSES * 31 * SLOT));
    read_word(13'h185C, value);
    check("READOUT_CYCLES of the second search", value, 32'(15 * HALF + (SLOT + 3) / 4));

    drift_on = 1'b1;
    wait (track_steps >= 4 || track_updates >= 60);
    write_word(13'h1804, 32'h0000_0002);
    check("position steps in tracking", 32'(track_steps >= 4), 32'd1);
    $display("tracking: %0d updates, %0d steps, latency at most %0d clk_smp cycles",
             track_updates, track_steps, track_latency_max);

    // A sample reset in mid-run. clk_half gives two more edges in the reset and stops low,
    // and after the release two edges in the reset again before the clk_half registers
    // start. The lanes then restart, and TIME with them.
    begin
      int rises;
      monitor_on = 1'b0;
      time_zero_seen = 1'b0;
      reset_counting = 1'b1;
      @(negedge clk_smp);
      #100;
      rst_smp_n = 1'b0;
      repeat (12) @(posedge clk_smp);
      rises = half_rises;
      repeat (12) @(posedge clk_smp);
      check("clk_half edges while stopped", 32'(half_rises - rises), 32'd0);
      check("clk_half level while stopped", {31'b0, dut.clk_half}, 32'd0);
      #100;
      rst_smp_n = 1'b1;
      repeat (4) @(posedge hclk);
      reset_counting = 1'b0;
      monitor_on = 1'b1;
      check("clk_half edges in the sample reset", 32'(reset_edges), 32'd4);
    end
    read_word(13'h1808, value);
    check("CONFIG after the sample reset", value, 32'h0407_021F);
    read_word(13'h1858, value);
    check("SEARCH_CYCLES after the sample reset", value, 32'd0);
    read_word(13'h185C, value);
    check("READOUT_CYCLES after the sample reset", value, 32'd0);
    wait (time_zero_seen);
    check("TIME is 0 when lane 0 restarts", {31'b0, time_at_run}, 32'd1);
    repeat (4) @(posedge hclk);

    check("clock and capture monitor failures", 32'(monitor_failures), 32'd0);
    $display("monitors: %0d checks, %0d failed", monitor_checks, monitor_failures);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL");
    end
    $finish;
  end

endmodule
