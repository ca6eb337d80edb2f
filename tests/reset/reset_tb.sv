// Four-state reset check of the top: no output of the top or of a lane is unknown after reset,
// and in the power scenario no clk_half result is off its reset value during it
`timescale 1ps / 1ps

// A grade of its own gives its top's module name ahead of this file.
`ifndef TOP_MODULE
`define TOP_MODULE acq_top
`endif

module reset_tb;

  localparam int HELD_CYCLES = 40;
  localparam int POWER_UP_CYCLES = 12;
  localparam int POWER_UP_SETTLE = 3;
  localparam int SETTLE_CYCLES = 32;
  localparam int CHECK_CYCLES = 64;
  localparam logic [12:0] ID_ADDRESS = 13'h1800;
  localparam logic [31:0] ID_VALUE = `EXPECTED_ID;

  logic        clk_smp = 1'b0;
  logic        rst_smp_n = 1'b1;
  logic [7:0]  clk_adc = '0;
  logic [7:0]  adc_data [8];
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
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

  // clocks: clk_smp 1.2 GHz, each ADC clock at its own phase, hclk 200 MHz, scan_clk idle
  always begin
    #417 clk_smp = 1'b1;
    #416 clk_smp = 1'b0;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_adc
    initial begin
      adc_data[lane] = '0;
      #(417 + 52 + 104 * lane);
      forever begin
        clk_adc[lane] = 1'b1;
        #417;
        clk_adc[lane] = 1'b0;
        #416;
      end
    end

    always @(negedge clk_adc[lane]) begin
      adc_data[lane] <= 8'($urandom);
    end
  end

  always begin
    #2500 hclk = ~hclk;
  end

  `TOP_MODULE dut (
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
    .hready     (1'b1),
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

  // Output register
  // Every output is checked. The data outputs (hrdata, toa_index and the other toa_* words,
  // str_data, trk_early, trk_late, trk_prompt_*) are qualified by a valid or a response, but
  // the interface allows none of them to be unknown, so they are held to the same rule.
  typedef enum {SAMPLE, BUS} reset_domain_t;

  string         names [$];
  string         kinds [string];
  reset_domain_t domains [string];
  int            unknown [string];
  time           first_unknown [string];
  int            samples;
  int            failures;
  bit            bus_reset_seen;
  bit            sample_reset_seen;
  int            wrong [string];
  time           first_wrong [string];
  string         wrong_names [$];

  function automatic void check(string name, string kind, reset_domain_t domain, logic [95:0] value);
    if (!kinds.exists(name)) begin
      names.push_back(name);
      kinds[name] = kind;
      domains[name] = domain;
      unknown[name] = 0;
      first_unknown[name] = 0;
    end
    // An output whose reset was never applied in this run is left out.
    if ((domain == SAMPLE && !sample_reset_seen) || (domain == BUS && !bus_reset_seen)) begin
      return;
    end
    if ($isunknown(value)) begin
      if (unknown[name] == 0) begin
        first_unknown[name] = $time;
      end
      unknown[name]++;
    end
  endfunction

  `define CHECK(signal, kind, domain) check(`"signal`", kind, domain, 96'(signal))

  `define CHECK_LANE(lane) \
    `CHECK(dut.lane.str_valid, "control", SAMPLE); \
    `CHECK(dut.lane.trk_valid, "control", SAMPLE); \
    `CHECK(dut.lane.sts_ebuf_run, "control", SAMPLE); \
    `CHECK(dut.lane.sts_ebuf_error, "control", SAMPLE); \
    `CHECK(dut.lane.scan_out, "control", SAMPLE); \
    `CHECK(dut.lane.str_data, "data", SAMPLE); \
    `CHECK(dut.lane.trk_early, "data", SAMPLE); \
    `CHECK(dut.lane.trk_late, "data", SAMPLE); \
    `CHECK(dut.lane.trk_prompt_i, "data", SAMPLE); \
    `CHECK(dut.lane.trk_prompt_q, "data", SAMPLE)

  function automatic void check_outputs();
    samples++;
    `CHECK(hreadyout, "control", BUS);
    `CHECK(hresp, "control", BUS);
    `CHECK(hrdata, "data", BUS);
    `CHECK(toa_valid, "control", SAMPLE);
    `CHECK(toa_phase, "control", SAMPLE);
    `CHECK(irq, "control", SAMPLE);
    `CHECK(scan_out, "control", SAMPLE);
    `CHECK(toa_index, "data", SAMPLE);
    `CHECK(toa_energy, "data", SAMPLE);
    `CHECK(toa_early, "data", SAMPLE);
    `CHECK(toa_late, "data", SAMPLE);
    `CHECK(toa_shift, "data", SAMPLE);
    `CHECK_LANE(u_lane0);
    `CHECK_LANE(u_lane1);
    `CHECK_LANE(u_lane2);
    `CHECK_LANE(u_lane3);
    `CHECK_LANE(u_lane4);
    `CHECK_LANE(u_lane5);
    `CHECK_LANE(u_lane6);
    `CHECK_LANE(u_lane7);
  endfunction

  // Values during a reset
  function automatic void expect_value(string name, logic [95:0] value, logic [95:0] expected);
    if (!wrong.exists(name)) begin
      wrong_names.push_back(name);
      wrong[name] = 0;
      first_wrong[name] = 0;
    end
    if (value !== expected) begin
      if (wrong[name] == 0) begin
        first_wrong[name] = $time;
      end
      wrong[name]++;
    end
  endfunction

  `define EXPECT(signal, expected) expect_value(`"signal`", 96'(signal), 96'(expected))

  // Every clk_half register behind the top's outputs holds its reset value while
  // rst_smp_n is held.
  function automatic void check_held_outputs();
    check_outputs();
    `EXPECT(toa_valid, 0);
    `EXPECT(irq, 0);
    `EXPECT(toa_index, 0);
    `EXPECT(toa_energy, 0);
    `EXPECT(toa_early, 0);
    `EXPECT(toa_late, 0);
    `EXPECT(toa_shift, 0);
  endfunction

  // Resets and checks
  // At power-up the resets are asserted before the first clock edge. Later, rst_smp_n is
  // asserted and released at a falling clk_smp edge, with no relation to hclk, and
  // hresetn is released just after a rising hclk edge, as AHB-Lite does.
  task automatic pulse_resets(bit sample, bit bus, string label, int held = HELD_CYCLES);
    if ($time == 0) begin
      #1;
    end else begin
      @(negedge clk_smp);
    end
    if (sample) begin
      rst_smp_n = 1'b0;
      sample_reset_seen = 1'b1;
    end
    if (bus) begin
      hresetn = 1'b0;
      bus_reset_seen = 1'b1;
    end
    repeat (held) @(negedge clk_smp);
    rst_smp_n = 1'b1;
    if (bus) begin
      @(posedge hclk);
      #100 hresetn = 1'b1;
    end
    $display("%t  %s: released", $time, label);
  endtask

  task automatic check_window(string label);
    repeat (SETTLE_CYCLES) @(negedge clk_smp);
    repeat (CHECK_CYCLES) begin
      @(negedge clk_smp);
      check_outputs();
    end
    $display("%t  %s: checked %0d cycles", $time, label, CHECK_CYCLES);
  endtask

  // one word read of ID, which must end OKAY with the ID value
  task automatic read_id();
    int waited;
    @(posedge hclk);
    #100;
    hsel = 1'b1;
    haddr = ID_ADDRESS;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(posedge hclk);
    #100;
    hsel = 1'b0;
    htrans = 2'b00;
    waited = 0;
    while (hreadyout !== 1'b1 && waited < 64) begin
      @(posedge hclk);
      #100;
      waited++;
    end
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== ID_VALUE) begin
      $error("read of ID after reset: hreadyout %b, hresp %b, hrdata %h after %0d wait states", hreadyout, hresp,
             hrdata, waited);
      failures++;
    end else begin
      $display("%t  read of ID after reset: %h after %0d wait states", $time, hrdata, waited);
    end
  endtask

  string scenario;
  int    checked;

  initial begin
    samples = 0;
    failures = 0;
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "both";
    end

    // Both resets at once from power-up, then one read, then each reset alone with the
    // other domain running. The other scenarios start from power-up with one reset alone,
    // and check only the outputs that it governs.
    case (scenario)
      "both": begin
        pulse_resets(1'b1, 1'b1, "both resets");
        check_window("both resets");
        read_id();
        pulse_resets(1'b1, 1'b0, "rst_smp_n alone");
        check_window("rst_smp_n alone");
        pulse_resets(1'b0, 1'b1, "hresetn alone");
        check_window("hresetn alone");
        read_id();
      end
      "sample": begin
        pulse_resets(1'b1, 1'b0, "rst_smp_n alone from power-up");
        check_window("rst_smp_n alone from power-up");
      end
      "power": begin
        // A power-up state in which clk_half would stay stopped through the reset. The
        // outputs are checked from the fourth clk_smp cycle of the reset on, and
        // toa_phase at the release.
        dut.u_clocks.release_chain = '0;
        dut.u_clocks.divider = 1'b0;
        dut.u_detect.toa_valid = 1'b1;
        dut.u_detect.toa_phase = 1'b1;
        dut.u_regs.irq = 1'b1;
        fork
          pulse_resets(1'b1, 1'b1, "power-up reset", POWER_UP_CYCLES);
          begin
            repeat (POWER_UP_SETTLE + 1) @(negedge clk_smp);
            repeat (POWER_UP_CYCLES - POWER_UP_SETTLE - 1) begin
              check_held_outputs();
              @(negedge clk_smp);
            end
            `EXPECT(toa_phase, 0);
            $display("%t  power-up reset: checked %0d cycles of the reset", $time,
                     POWER_UP_CYCLES - POWER_UP_SETTLE - 1);
          end
        join
        check_window("power-up reset");
      end
      "bus": begin
        // The sample side is never reset here, so its own assertions would only report that.
        $assertoff(0, dut);
        pulse_resets(1'b0, 1'b1, "hresetn alone from power-up");
        check_window("hresetn alone from power-up");
      end
      default: begin
        $fatal(1, "unknown scenario %s", scenario);
      end
    endcase

    // report
    checked = 0;
    foreach (names[index]) begin
      automatic string name = names[index];
      if ((domains[name] == SAMPLE) ? !sample_reset_seen : !bus_reset_seen) begin
        continue;
      end
      checked++;
      if (unknown[name] > 0) begin
        failures++;
        $display("UNKNOWN %s (%s, %s reset): %0d of %0d samples, first at %0t ps", name, kinds[name],
                 domains[name] == SAMPLE ? "sample" : "bus", unknown[name], samples, first_unknown[name]);
      end
    end
    foreach (wrong_names[index]) begin
      automatic string name = wrong_names[index];
      if (wrong[name] > 0) begin
        failures++;
        $display("WRONG %s during the reset: %0d samples off the reset value, first at %0t ps", name, wrong[name],
                 first_wrong[name]);
      end
    end
    if (failures > 0) begin
      $error("RESET CHECK FAIL (%s): %0d failures, %0d outputs over %0d samples", scenario, failures, checked,
             samples);
    end else begin
      $display("RESET CHECK PASS (%s): %0d outputs known in all %0d samples", scenario, checked, samples);
    end
    $finish;
  end

endmodule
