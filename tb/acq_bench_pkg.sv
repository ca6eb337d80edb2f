// Procedures and runs of the top-level bench
package acq_bench_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  import acq_model_pkg::*;
  import acq_driver_pkg::*;

  // register map
  localparam logic [12:0] ID = 13'h1800;
  localparam logic [12:0] CTRL = 13'h1804;
  localparam logic [12:0] CONFIG = 13'h1808;
  localparam logic [12:0] CODE0 = 13'h180C;
  localparam logic [12:0] CODE1 = 13'h1810;
  localparam logic [12:0] THRESH = 13'h1814;
  localparam logic [12:0] LOOP = 13'h1818;
  localparam logic [12:0] LOSS_LEVEL = 13'h181C;
  localparam logic [12:0] ALIGN = 13'h1820;
  localparam logic [12:0] STATUS = 13'h1824;
  localparam logic [12:0] IRQ_STATUS = 13'h1828;
  localparam logic [12:0] IRQ_ENABLE = 13'h182C;
  localparam logic [12:0] EBUF_ERROR = 13'h1830;
  localparam logic [12:0] NOISE = 13'h1834;
  localparam logic [12:0] PEAK = 13'h1838;
  localparam logic [12:0] PEAK_ENERGY = 13'h183C;
  localparam logic [12:0] PEAK_LEFT = 13'h1840;
  localparam logic [12:0] PEAK_RIGHT = 13'h1844;
  localparam logic [12:0] SEARCH_T0 = 13'h1848;
  localparam logic [12:0] TRACK = 13'h184C;
  localparam logic [12:0] TIME = 13'h1850;
  localparam logic [12:0] LOOP_STATE = 13'h1854;
  localparam logic [12:0] SEARCH_CYCLES = 13'h1858;
  localparam logic [12:0] READOUT_CYCLES = 13'h185C;
  localparam logic [12:0] SNAPSHOT_BASE = 13'h1000;

  localparam logic [31:0] START = 32'h001;
  localparam logic [31:0] STOP = 32'h002;
  localparam logic [31:0] SNAP_RELEASE = 32'h004;
  localparam logic [31:0] AUTO_RESTART = 32'h100;
  localparam logic [31:0] TRACK_EN = 32'h200;

  localparam int IRQ_DONE = 0;
  localparam int IRQ_DETECT = 1;
  localparam int IRQ_LOST = 2;
  localparam int IRQ_EBUF = 3;
  localparam int IRQ_SKIPPED = 4;
  localparam int IRQ_SNAP_READY = 5;

  localparam int STATE_IDLE = 0;
  localparam int STATE_SEARCH = 1;
  localparam int STATE_READOUT = 2;
  localparam int STATE_TRACK = 5;

  class acq_bench;
    virtual acq_top_if top;
    virtual acq_ahb_if ahb;

    function new(virtual acq_top_if top, virtual acq_ahb_if ahb);
      this.top = top;
      this.ahb = ahb;
    endfunction

    // clk_smp edge n (n >= 1) is at first_edge + (n - 1) * period. Cycle n is
    // the clk_smp cycle that follows edge n.
    longint period = 833;
    longint first_edge = 10_000;
    longint hclk_period = 5000;
    string test_name;

    function longint cycle_at(longint t);
      if (t < first_edge) return 0;
      return (t - first_edge) / period + 1;
    endfunction

    // The clocks run in their interfaces
    function void start_clocks();
      top.smp_first_edge = first_edge;
      top.smp_period = period;
      ahb.hclk_first_edge = first_edge + 2345;
      ahb.hclk_period = hclk_period;
    endfunction

    task wait_cycles(longint cycles);
      repeat (cycles) @(posedge top.clk_smp);
    endtask

    //--------------------------------------------------------------------------
    // Misses and the verdict
    //--------------------------------------------------------------------------
    int taps = 64;
    longint watchdog_us = 400;
    int misses = 0;
    int max_misses = 12;

    function void finish_bench();
      if (misses == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d misses)", misses);
      $finish;
    endfunction

    function void miss(string message);
      misses++;
      $display("MISS at %0t ps, cycle %0d: %s", $time, top.smp_edges, message);
      if (misses >= max_misses) begin
        $display("too many misses, run stopped");
        finish_bench();
      end
    endfunction

    function void expect_equal(string what, longint seen, longint wanted);
      if (seen != wanted) miss($sformatf("%s is 0x%0h (%0d), expected 0x%0h (%0d)", what, seen, seen,
                                         wanted, wanted));
    endfunction

    //--------------------------------------------------------------------------
    // Port monitors
    //--------------------------------------------------------------------------
    typedef struct {
      longint cycle;
      int     index;
      longint energy;
      longint early;
      longint late;
      int     shift;
    } toa_event_t;

    toa_event_t toa_events[$];
    bit toa_before = 0;
    int toa_high = 0;
    bit phase_before = 0;
    bit phase_toggled_before = 0;
    longint reset_free_since = 0;
    logic [108:0] results_before = '0;
    bit monitor_on = 0;
    bit half_edge_known = 0;
    bit half_edge_parity = 0;

    // Result ports, sampled in the middle of each clk_smp cycle. toa_valid
    // rising is recorded with the number of the edge at which it rose.
    task monitor_results();
      forever begin
        bit toggled;
        logic [108:0] results;
        @(negedge top.clk_smp);
        results = {top.toa_index, top.toa_energy, top.toa_early, top.toa_late, top.toa_shift};
        toggled = (top.toa_phase != phase_before);
        if (monitor_on && top.rst_smp_n && top.smp_edges > reset_free_since + 40) begin
          if ($isunknown({top.toa_valid, top.toa_phase, top.irq, results}))
            miss("a result output is unknown after reset");
          if (toggled == phase_toggled_before)
            miss("toa_phase does not invert at every second clk_smp edge");
          if (toggled) begin
            half_edge_parity = top.smp_edges[0];
            half_edge_known = 1;
          end
          if (!toggled && (results != results_before || top.toa_valid != toa_before))
            miss("a result output changes between clk_half edges");
          if (top.toa_valid && !toa_before)
            toa_events.push_back('{cycle: top.smp_edges, index: top.toa_index, energy: top.toa_energy,
                                   early: top.toa_early, late: top.toa_late, shift: top.toa_shift});
          if (top.toa_valid) toa_high++;
          if (!top.toa_valid && toa_before && toa_high != 2)
            miss($sformatf("toa_valid was high for %0d clk_smp cycles, not one clk_half cycle", toa_high));
          if (!top.toa_valid) toa_high = 0;
        end else begin
          toa_high = 0;
        end
        if (!top.rst_smp_n) begin
          reset_free_since = top.smp_edges;
          half_edge_known = 0;
        end
        toa_before = top.toa_valid;
        phase_before = top.toa_phase;
        phase_toggled_before = toggled;
        results_before = results;
      end
    endtask

    // While hresetn is active (from the first hclk edge at which it is low)
    // the slave shows OKAY with no wait state.
    task monitor_ahb_reset();
      logic hresetn_at_edge = 1'b1;
      forever begin
        @(posedge ahb.hclk);
        hresetn_at_edge = ahb.hresetn;
        @(negedge ahb.hclk);
        if (monitor_on && hresetn_at_edge === 1'b0 && (ahb.hreadyout !== 1'b1 || ahb.hresp !== 1'b0))
          miss("hreadyout or hresp is not idle while hresetn is active");
      end
    endtask

    task wait_toa(longint timeout_cycles, output toa_event_t found, output bit ok);
      longint deadline = top.smp_edges + timeout_cycles;
      ok = 0;
      while (toa_events.size() == 0 && top.smp_edges < deadline) @(posedge top.clk_smp);
      if (toa_events.size() > 0) begin
        found = toa_events.pop_front();
        ok = 1;
      end
    endtask

    //--------------------------------------------------------------------------
    // Signal and drivers
    //--------------------------------------------------------------------------
    acq_signal signal;
    adc_driver adc_drivers[LANES];
    ahb_master master;
    longint adc_phase[LANES] = '{110, 190, 270, 350, 430, 510, 590, 670};

    function segment_t quiet_segment(longint g_start);
      segment_t segment;
      segment.g_start = g_start;
      segment.slot = 0;
      segment.origin = 0;
      segment.rate = 0;
      segment.width = 4;
      segment.amp_i = '{5, -4, 6, 3, -5, 4, 7, -6};
      segment.amp_q = '{2, 5, -3, -6, 4, -2, 1, 5};
      segment.delay = '{default: 0};
      segment.lag = '{default: 0};
      segment.noise = 1;
      return segment;
    endfunction

    // first sample that no ADC driver has presented yet, with margin
    function longint future_sample();
      return top.smp_edges + 8;
    endfunction

    function segment_t pulse_segment(longint g_start, int slot, longint origin);
      segment_t segment = quiet_segment(g_start);
      segment.slot = slot;
      segment.origin = origin;
      return segment;
    endfunction

    //--------------------------------------------------------------------------
    // Register access
    //--------------------------------------------------------------------------
    function ahb_xfer xfer(logic [12:0] addr, bit write = 0, logic [31:0] wdata = '0,
                           logic [2:0] size = HSIZE_WORD, logic [1:0] trans = HTRANS_NONSEQ,
                           bit sel = 1);
      ahb_xfer made = new(addr, write, wdata, size, trans, sel);
      return made;
    endfunction

    task transfer(ahb_xfer xfers[$]);
      master.run(xfers);
      foreach (xfers[index])
        if (xfers[index].timed_out) begin
          miss($sformatf("%s: hreadyout stayed low for %0d hclk cycles", xfers[index].describe(),
                         master.wait_limit));
          finish_bench();
        end
      foreach (xfers[index])
        if (xfers[index].bad_response)
          miss($sformatf("%s: the ERROR response does not take two cycles", xfers[index].describe()));
    endtask

    task read_words(logic [12:0] addrs[$], output logic [31:0] values[$]);
      ahb_xfer xfers[$];
      foreach (addrs[index]) xfers.push_back(xfer(addrs[index]));
      transfer(xfers);
      values = {};
      foreach (xfers[index]) begin
        if (xfers[index].error || !xfers[index].done)
          miss($sformatf("%s ended with ERROR", xfers[index].describe()));
        if ($isunknown(xfers[index].rdata))
          miss($sformatf("%s returned unknown bits", xfers[index].describe()));
        values.push_back(xfers[index].rdata);
      end
    endtask

    task reg_read(logic [12:0] addr, output logic [31:0] value);
      logic [31:0] values[$];
      read_words('{addr}, values);
      value = values[0];
    endtask

    task reg_write(logic [12:0] addr, logic [31:0] value);
      ahb_xfer xfers[$];
      xfers.push_back(xfer(addr, 1, value));
      transfer(xfers);
      if (xfers[0].error || !xfers[0].done) miss($sformatf("%s ended with ERROR", xfers[0].describe()));
    endtask

    // a transfer that must end with ERROR
    task expect_error(logic [12:0] addr, bit write, logic [31:0] value = '0,
                      logic [2:0] size = HSIZE_WORD);
      ahb_xfer xfers[$];
      xfers.push_back(xfer(addr, write, value, size));
      transfer(xfers);
      if (!xfers[0].error) miss($sformatf("%s (size %0d) ended with OKAY, expected ERROR",
                                          xfers[0].describe(), size));
    endtask

    task expect_reg(logic [12:0] addr, logic [31:0] wanted, string what,
                    logic [31:0] mask = '1);
      logic [31:0] value;
      reg_read(addr, value);
      expect_equal(what, value & mask, wanted & mask);
    endtask

    task poll_status(int state, longint timeout_cycles, output bit ok);
      logic [31:0] value;
      longint deadline = top.smp_edges + timeout_cycles;
      ok = 0;
      while (top.smp_edges < deadline) begin
        reg_read(STATUS, value);
        if (value[2:0] == state) begin
          ok = 1;
          return;
        end
      end
    endtask

    //--------------------------------------------------------------------------
    // Settings in use
    //--------------------------------------------------------------------------
    logic [31:0] config_value;
    logic [31:0] thresh_value;
    logic [31:0] loop_value;
    logic [7:0]  align_value;
    int          chips[PHASES];
    longint      g0 = 0;
    bit          g0_known = 0;
    longint      g0_low;
    longint      g0_high;
    int          passes = 1;
    bit          irqs_clear = 0;
    bit          passes_known = 0;

    function search_setup_t setup_now(longint t0);
      search_setup_t setup;
      setup.slot = config_slot(config_value);
      setup.window = config_window(config_value);
      setup.symbols = int'(config_value[20:16]) + 1;
      setup.shift = config_value[26:24];
      setup.chips = chips;
      setup.align = align_value;
      setup.g0 = g0;
      setup.t0 = t0;
      setup.t1 = thresh_value[7:0];
      setup.t2 = thresh_value[15:8];
      setup.passes = passes;
      return setup;
    endfunction

    task configure(int slot, int window, int symbols, int shift, logic [7:0] align = '0);
      logic [31:0] code0;
      logic [31:0] code1;
      bit ok;
      poll_status(STATE_IDLE, 2000, ok);
      if (!ok) miss("the engine does not return to idle");
      code_words(chips, code0, code1);
      config_value = config_word(slot, window, symbols, shift);
      align_value = align;
      reg_write(CONFIG, config_value);
      reg_write(CODE0, code0);
      reg_write(CODE1, code1);
      reg_write(ALIGN, {24'h0, align});
    endtask

    task set_thresh(logic [31:0] value);
      thresh_value = value;
      reg_write(THRESH, value);
    endtask

    task set_loop(int kp, int ki);
      loop_value = {16'h0, 8'(ki), 8'(kp)};
      reg_write(LOOP, loop_value);
    endtask

    // TIME is read while it counts; the cycle in which it was served lies
    // between the acceptance of the address and the end of the data phase.
    // Once g0 is known, the read must agree with it.
    task read_time(output longint low, output longint high);
      ahb_xfer xfers[$];
      xfers.push_back(xfer(TIME));
      transfer(xfers);
      if (xfers[0].error) miss("TIME read ended with ERROR");
      low = cycle_at(xfers[0].accepted_at) - longint'(xfers[0].rdata) - 2;
      high = cycle_at(xfers[0].done_at) - longint'(xfers[0].rdata) + 2;
      if (g0_known && (g0 < low || g0 > high))
        miss($sformatf("TIME read %0d, which puts TIME 0 in cycles %0d to %0d, not in cycle %0d",
                       xfers[0].rdata, low, high, g0));
    endtask

    // Lower bound on g0 after a release of rst_smp_n. The top's synchronizer
    // takes two clk_smp edges and the lane registers its reset at the third.
    // The lane's own synchronizer then takes two clk_adc edges, so lane 0's
    // sample 0 comes at its third clk_adc edge after that, and reaches the
    // shifter four clk_smp edges later.
    longint g0_earliest = 0;

    task watch_release();
      repeat (3) @(posedge top.clk_smp);
      repeat (3) @(posedge adc_drivers[0].port.clk);
      g0_earliest = cycle_at($time) + 4;
    endtask

    task release_smp_reset();
      top.rst_smp_n = 1;
      fork
        watch_release();
      join_none
    endtask

    // resets released, buffers running, TIME window taken
    task bring_up();
      logic [31:0] value;
      longint deadline;
      top.rst_smp_n = 0;
      ahb.hresetn = 0;
      master.drive_idle();
      ahb.hwdata = '0;
      config_value = 32'h0407_021F;
      thresh_value = 32'h0004_8030;
      loop_value = 32'h0000_0440;
      align_value = '0;
      g0_known = 0;
      wait_cycles(24);
      @(posedge ahb.hclk);
      #(500);
      ahb.hresetn = 1;
      wait_cycles(7);
      #(300);
      release_smp_reset();
      monitor_on = 1;
      wait_cycles(40);
      deadline = top.smp_edges + 400;
      value = '0;
      while (value[15:8] != 8'hFF && top.smp_edges < deadline) reg_read(STATUS, value);
      if (value[15:8] != 8'hFF) miss($sformatf("EBUF_RUN is 0x%02h after reset", value[15:8]));
      read_time(g0_low, g0_high);
      $display("bring-up done at cycle %0d, TIME 0 in cycles %0d to %0d", top.smp_edges, g0_low, g0_high);
    endtask

    //--------------------------------------------------------------------------
    // Search results
    //--------------------------------------------------------------------------
    typedef struct {
      logic [31:0] t0;
      logic [31:0] noise;
      logic [31:0] peak;
      logic [31:0] peak_energy;
      logic [31:0] left;
      logic [31:0] right;
      logic [31:0] status;
      logic [31:0] irq_status;
      logic [31:0] search_cycles;
      logic [31:0] readout_cycles;
    } search_regs_t;

    task read_search_regs(output search_regs_t regs);
      logic [31:0] values[$];
      read_words('{SEARCH_T0, NOISE, PEAK, PEAK_ENERGY, PEAK_LEFT, PEAK_RIGHT, STATUS, IRQ_STATUS,
                   SEARCH_CYCLES, READOUT_CYCLES}, values);
      regs.t0 = values[0];
      regs.noise = values[1];
      regs.peak = values[2];
      regs.peak_energy = values[3];
      regs.left = values[4];
      regs.right = values[5];
      regs.status = values[6];
      regs.irq_status = values[7];
      regs.search_cycles = values[8];
      regs.readout_cycles = values[9];
    endtask

    function bit regs_match(search_model model, search_regs_t regs);
      if (regs.noise != 32'(model.noise)) return 0;
      if (!model.detected) return 1;
      return regs.peak == model.peak_word() && regs.peak_energy == 32'(model.peak_energy)
             && regs.left == 32'(model.left_energy) && regs.right == 32'(model.right_energy);
    endfunction

    // Builds the model of the last search. The first search after a reset
    // also fixes g0 (the bench cycle in which TIME is 0) from the TIME window.
    task model_search(search_regs_t regs, output search_model model, input bit fix = 1);
      search_setup_t setup;
      longint span;
      longint one_pass = PHASES * config_slot(config_value) * (int'(config_value[20:16]) + 1);
      if (!passes_known) begin
        if (regs.search_cycles == 2 * one_pass) passes = 2;
        else passes = 1;
        passes_known = 1;
        $display("SEARCH_CYCLES %0d: %0d hypotheses per cycle", regs.search_cycles, 16 / passes);
      end
      setup = setup_now(regs.t0);
      span = passes * PHASES * setup.slot * setup.symbols + setup.window + 16;
      if (!g0_known) begin
        longint fits[$];
        search_model found;
        signal.prepare(g0_low + regs.t0 - 16, g0_high + regs.t0 + span);
        for (longint candidate = g0_low; candidate <= g0_high; candidate++) begin
          search_model trial;
          bit fit;
          setup.g0 = candidate;
          trial = new(signal, setup);
          trial.run();
          fit = regs_match(trial, regs);
          if (fit) begin
            fits.push_back(candidate);
            found = trial;
          end
        end
        if (fits.size() == 0) begin
          miss($sformatf("no alignment with TIME in %0d..%0d reproduces the search (T0 %0d, NOISE %0d, PEAK 0x%08h)",
                         g0_low, g0_high, regs.t0, regs.noise, regs.peak));
          setup.g0 = (g0_low + g0_high) / 2;
          found = new(signal, setup);
          found.run();
          $display("  model at the middle of the window: NOISE %0d, PEAK 0x%08h, energy %0d",
                   found.noise, found.peak_word(), found.peak_energy);
        end else if (fix) begin
          g0 = fits[0];
          g0_known = 1;
          $display("TIME is 0 in cycle %0d (T0 %0d), %0d cycles after the earliest", g0, regs.t0,
                   g0 - g0_earliest);
          if (fits.size() > 1) $display("note: %0d alignments fit, the first is taken", fits.size());
          if (g0 < g0_earliest)
            miss($sformatf("TIME is 0 in cycle %0d, before lane 0 can have had sample 0 (cycle %0d)", g0,
                           g0_earliest));
        end
        model = found;
      end else begin
        setup.g0 = g0;
        signal.prepare(g0 + regs.t0 - 16, g0 + regs.t0 + span);
        model = new(signal, setup);
        model.run();
      end
    endtask

    task check_search_regs(search_model model, search_regs_t regs, string what);
      expect_equal({what, " NOISE"}, regs.noise, 32'(model.noise));
      expect_equal({what, " SEARCH_CYCLES"}, regs.search_cycles, model.search_cycles());
      expect_equal({what, " READOUT_CYCLES"}, regs.readout_cycles, model.readout_words());
      if (model.detected) begin
        expect_equal({what, " PEAK"}, regs.peak, model.peak_word());
        expect_equal({what, " PEAK_ENERGY"}, regs.peak_energy, 32'(model.peak_energy));
        expect_equal({what, " PEAK_LEFT"}, regs.left, 32'(model.left_energy));
        expect_equal({what, " PEAK_RIGHT"}, regs.right, 32'(model.right_energy));
        if (!regs.status[4]) miss({what, ": STATUS.DETECTED is not set"});
      end
    endtask

    task check_detection_event(search_model model, toa_event_t found, string what);
      expect_equal({what, " toa_index"}, found.index, model.peak);
      expect_equal({what, " toa_energy"}, found.energy, model.peak_energy);
      expect_equal({what, " toa_early"}, found.early, model.left_energy);
      expect_equal({what, " toa_late"}, found.late, model.right_energy);
      expect_equal({what, " toa_shift"}, found.shift, model.setup.shift);
    endtask

    // The detection cannot come before the search and its readout are over.
    function void check_detection_time(search_model model, toa_event_t found, string what);
      longint first = g0 + model.setup.t0;
      longint earliest = first + model.search_cycles() + 2 * model.readout_words();
      if (found.cycle < earliest)
        miss($sformatf("%s: toa_valid at cycle %0d, before the search and readout could end (%0d)",
                       what, found.cycle, earliest));
    endfunction

    // The lanes act on the search's start strobe in an odd cycle, and that
    // cycle takes the search's first sample, so the clk_smp edge after it is
    // a clk_half edge (toa_phase inverts there).
    function void check_search_start(search_model model, string what);
      longint first = g0 + model.setup.t0;
      if (g0_known && half_edge_known && ((first + 1) % 2 != half_edge_parity))
        miss($sformatf("%s: TIME equals SEARCH_T0 in cycle %0d, an even cycle", what, first));
    endfunction

    // Checks a finished search: registers, the model and the detection.
    task check_search(string what, toa_event_t found, bit detection, output search_model model,
                      output search_regs_t regs);
      read_search_regs(regs);
      model_search(regs, model, detection);
      check_search_regs(model, regs, what);
      check_search_start(model, what);
      if (model.detected != detection)
        miss($sformatf("%s: the design %s, the model %s", what, detection ? "detected" : "did not detect",
                       model.detected ? "does" : "does not"));
      if (detection) begin
        check_detection_event(model, found, what);
        check_detection_time(model, found, what);
        if (!regs.irq_status[IRQ_DETECT]) miss({what, ": DETECT is not raised"});
        if (irqs_clear && regs.irq_status[IRQ_DONE]) miss({what, ": DONE is raised with a detection"});
      end else begin
        if (!regs.irq_status[IRQ_DONE]) miss({what, ": DONE is not raised"});
        if (regs.status[4]) miss({what, ": STATUS.DETECTED is set without a detection"});
      end
      irqs_clear = 0;
    endtask

    // Waits for the end of the search (toa_valid, or DONE without a detection).
    task finish_search(string what, output search_model model, output toa_event_t found,
                       input bit detection = 1);
      search_regs_t regs;
      bit ok;
      search_setup_t setup = setup_now(0);
      longint timeout = 2 * PHASES * setup.slot * setup.symbols + 2000;
      if (detection) begin
        wait_toa(timeout, found, ok);
        if (!ok) begin
          miss({what, ": no detection"});
          finish_bench();
        end
      end else begin
        logic [31:0] value;
        longint deadline = top.smp_edges + timeout;
        value = '0;
        while (!value[IRQ_DONE] && top.smp_edges < deadline) reg_read(IRQ_STATUS, value);
        if (toa_events.size() != 0) begin
          miss({what, ": a detection was reported"});
          toa_events.delete();
        end
      end
      check_search(what, found, detection, model, regs);
    endtask

    // origin that puts chip 0 of lane 0 at hypothesis (phase, offset) of a
    // search that starts at t0
    function longint origin_for(longint t0, int phase, int offset);
      search_setup_t setup = setup_now(t0);
      return g0 + t0 + phase * setup.slot + 2 * offset - setup.shift;
    endfunction

    // Starts a search and reads SEARCH_T0 while it runs, so that the pulses can
    // be placed on a chosen hypothesis from then on.
    task start_placed_search(logic [31:0] ctrl, int phase, int offset, output longint t0);
      logic [31:0] value;
      reg_write(CTRL, ctrl | START);
      reg_read(SEARCH_T0, value);
      t0 = value;
      signal.add(pulse_segment(future_sample(), setup_now(0).slot, origin_for(t0, phase, offset)));
    endtask

    // Reads the enabled offsets and two beyond them of every phase, and phase 31.
    task compare_profile(search_model model, int offsets, string what);
      logic [12:0] addrs[$];
      logic [31:0] values[$];
      int wrong = 0;
      int last = (offsets + 2 < MAX_OFFSETS) ? offsets + 2 : MAX_OFFSETS;
      for (int p = 0; p < PHASES; p++)
        for (int o = 0; o < last; o++) addrs.push_back(13'(128 * p + 4 * o));
      for (int o = 0; o < MAX_OFFSETS; o += 7) addrs.push_back(13'(128 * PHASES + 4 * o));
      read_words(addrs, values);
      foreach (addrs[index]) begin
        int p = addrs[index] / 128;
        int o = (addrs[index] % 128) / 4;
        logic [31:0] wanted = model.profile_word(p, o);
        if (values[index] != wanted) begin
          if (wrong < 4)
            miss($sformatf("%s profile (%0d, %0d) is %0d, expected %0d", what, p, o, values[index],
                           model.profile_word(p, o)));
          wrong++;
        end
      end
      if (wrong > 0) $display("%s: %0d profile words differ", what, wrong);
    endtask

    task compare_snapshot(search_model model, int lanes_from, int lanes_to, string what);
      logic [12:0] addrs[$];
      logic [31:0] values[$];
      int wrong = 0;
      for (int tap = 0; tap < taps; tap++)
        for (int lane = lanes_from; lane <= lanes_to; lane++)
          addrs.push_back(SNAPSHOT_BASE + 13'(32 * tap + 4 * lane));
      read_words(addrs, values);
      foreach (addrs[index]) begin
        int tap = (addrs[index] - SNAPSHOT_BASE) / 32;
        int lane = (addrs[index] % 32) / 4;
        logic [31:0] wanted = model.snapshot_word(tap, lane);
        if (values[index] != wanted) begin
          if (wrong < 4)
            miss($sformatf("%s snapshot tap %0d lane %0d is 0x%08h, expected 0x%08h", what, tap, lane,
                           values[index], model.snapshot_word(tap, lane)));
          wrong++;
        end
      end
      if (wrong > 0) $display("%s: %0d snapshot words differ", what, wrong);
    endtask

    //--------------------------------------------------------------------------
    // Tracking
    //--------------------------------------------------------------------------
    int    track_latency_max = 0;
    int    track_ambiguous = 0;
    int    track_exact = 0;
    int    track_steps = 0;
    int    track_carries = 0;
    int    track_phase_carries = 0;
    real   track_error_max = 0.0;
    bit    tracking_done = 0;
    bit    pulse_follows = 0;
    int    pulse_distance = 0;
    loop_model track_loop;

    function position_t position_from(int index, int shift, int slot);
      position_t position;
      position.phase = index / (slot / 2);
      position.offset = index % (slot / 2);
      position.shift = shift;
      return position;
    endfunction

    // Follows tracking updates: latency, loop arithmetic from the ports, sums
    // against the model, position against the model and the pulse itself.
    // Stops after `updates` updates, or when tracking_done is set by another
    // process once at least `updates` have been seen.
    task follow_tracking(search_model model, int updates, int settle, real lock_bound,
                         bit until_done = 0);
      int slot = model.setup.slot;
      int window = model.setup.window;
      position_t start = position_from(model.peak, model.setup.shift, slot);
      position_t previous = start;
      position_t current = start;
      longint change_at = -(longint'(1) << 40);
      longint last_symbol = -1;
      int count = 0;
      track_loop = new(int'(loop_value[7:0]), int'(loop_value[15:8]), slot, start);
      while (count < updates || (until_done && !tracking_done)) begin
        toa_event_t found;
        bit ok;
        longint symbol;
        longint latency;
        track_sums_t sums;
        loop_model reference;
        position_t seen;
        int loop_index;
        longint apart;
        longint prompt_sample;
        real error;
        wait_toa(2 * PHASES * slot + 400, found, ok);
        if (!ok) begin
          miss($sformatf("tracking update %0d did not come", count));
          return;
        end
        symbol = floor_div(found.cycle - 1 - g0 - model.setup.t0 - 30 * slot - 2 * current.offset - window,
                           PHASES * slot);
        latency = found.cycle + 2 - (g0 + model.setup.t0 + symbol_last_sample(slot, window, symbol, current));
        if (latency > track_latency_max) track_latency_max = int'(latency);
        if (latency > 24)
          miss($sformatf("tracking latency %0d clk_smp cycles after grid symbol %0d", latency, symbol));
        if (last_symbol >= 0 && symbol != last_symbol + 1)
          miss($sformatf("tracking update for grid symbol %0d follows symbol %0d", symbol, last_symbol));
        last_symbol = symbol;

        sums = track_symbol(model, symbol, previous, current, change_at);
        if (count == 0 && start.offset == 0) sums.ambiguous = 1;
        if (!sums.ambiguous) begin
          track_exact++;
          expect_equal($sformatf("symbol %0d toa_early", symbol), found.early, sums.early);
          expect_equal($sformatf("symbol %0d toa_late", symbol), found.late, sums.late);
          expect_equal($sformatf("symbol %0d toa_energy", symbol), found.energy, sums.prompt);
        end else begin
          track_ambiguous++;
        end

        reference = new(track_loop.kp, track_loop.ki, slot, track_loop.position);
        reference.pos = track_loop.pos;
        reference.freq = track_loop.freq;
        void'(reference.update(sums.late - sums.early));
        void'(track_loop.update(longint'(found.late) - longint'(found.early)));
        seen = position_from(found.index, found.shift, slot);
        loop_index = position_index(track_loop.position, slot);
        apart = modulo(position_samples(seen, slot) - position_samples(reference.position, slot)
                       + PHASES * slot / 2, PHASES * slot) - PHASES * slot / 2;
        if (found.index != loop_index || found.shift != track_loop.position.shift) begin
          miss($sformatf("update %0d: toa_index %0d shift %0d, loop gives index %0d shift %0d",
                         count, found.index, found.shift, loop_index, track_loop.position.shift));
          track_loop.position = seen;
        end
        if (apart > 1 || apart < -1)
          miss($sformatf("update %0d: tracked position more than one sample from the model", count));
        if (seen.shift != current.shift) track_steps++;
        if (seen.offset != current.offset) track_carries++;
        if (seen.phase != current.phase) track_phase_carries++;

        prompt_sample = g0 + model.setup.t0 + (PHASES * (symbol + 1) + 15) * slot + 2 * seen.offset
                        - seen.shift - model.setup.align[0];
        error = signal.pulse_position(0, prompt_sample) - real'(prompt_sample);
        if (count >= settle) begin
          if (error > track_error_max) track_error_max = error;
          if (-error > track_error_max) track_error_max = -error;
          if (error > lock_bound || error < -lock_bound)
            miss($sformatf("update %0d: pulse %.2f samples from the tracked position", count, error));
        end

        // the pulse keeps its distance from the prompt window when asked to
        if (pulse_follows && position_samples(seen, slot) != position_samples(current, slot))
          signal.add(pulse_segment(future_sample(), slot,
                                   g0 + model.setup.t0 + position_samples(seen, slot) + pulse_distance));

        previous = current;
        current = seen;
        change_at = found.cycle + 2 - g0 - model.setup.t0;
        count++;
      end
    endtask

    // TRACK and LOOP_STATE right after an update, long before the next one
    task check_track_regs(int slot);
      logic [31:0] values[$];
      logic [31:0] track_word;
      read_words('{TRACK, LOOP_STATE}, values);
      track_word = '0;
      track_word[9:0] = 10'(position_index(track_loop.position, slot));
      track_word[14:12] = 3'(track_loop.position.shift);
      track_word[20:16] = 5'(track_loop.position.phase);
      track_word[28:24] = 5'(track_loop.position.offset);
      expect_equal("TRACK", values[0], track_word);
      expect_equal("LOOP_STATE", values[1], track_loop.state_word());
    endtask

    task stop_and_check_idle(int slot);
      logic [31:0] value;
      reg_write(CTRL, STOP);
      wait_cycles(40);
      toa_events.delete();
      wait_cycles(2 * PHASES * slot + 100);
      if (toa_events.size() != 0) miss("toa_valid after STOP");
      reg_read(STATUS, value);
      expect_equal("STATE after STOP", value[2:0], STATE_IDLE);
    endtask

    function void check_step(position_t from, int step, int slot, position_t wanted, string what);
      position_t result = position_step(from, step, slot);
      if (result.phase != wanted.phase || result.offset != wanted.offset || result.shift != wanted.shift)
        miss($sformatf("%s gives (%0d, %0d, %0d)", what, result.phase, result.offset, result.shift));
    endfunction

    //--------------------------------------------------------------------------
    // model: the reference model alone
    //--------------------------------------------------------------------------
    task run_model();
      search_setup_t setup;
      search_model model;
      segment_t segment;
      position_t position;
      track_sums_t sums;
      loop_model loop;
      logic [31:0] code0;
      logic [31:0] code1;
      int amplitude = 0;
      int nonzero = 0;

      // code words
      code_words(chips, code0, code1);
      for (int j = 0; j < PHASES; j++) begin
        logic [1:0] field = (j < 16) ? code0[2*j +: 2] : code1[2*(j-16) +: 2];
        int chip = (field == 2'b01) ? 1 : (field == 2'b11) ? -1 : 0;
        if (chip != chips[j]) miss($sformatf("code word chip %0d", j));
        if (chip != 0) nonzero++;
      end
      expect_equal("non-zero chips", nonzero, 16);

      // a clean pulse train at (5, 20) of an S = 64 search
      segment = pulse_segment(100, 64, 1000 + 5 * 64 + 40);
      for (int lane = 0; lane < LANES; lane++)
        amplitude += abs_int(segment.amp_i[lane]) + abs_int(segment.amp_q[lane]);
      segment.noise = 0;
      signal.add(segment);
      setup = '{slot: 64, window: 4, symbols: 2, shift: 0, chips: chips, align: '0, g0: 0, t0: 1000,
                t1: 8'h30, t2: 8'h80, passes: 1};
      model = new(signal, setup);
      model.run();
      expect_equal("planted peak", model.peak, 5 * 32 + 20);
      expect_equal("planted peak energy", model.peak_energy, 64 * 2 * amplitude);
      expect_equal("left neighbour", model.left_energy, 32 * 2 * amplitude);
      expect_equal("right neighbour", model.right_energy, 32 * 2 * amplitude);
      expect_equal("energy sum", model.energy_sum, 128 * 2 * amplitude);
      if (!model.detected) miss("planted peak not detected");
      expect_equal("snapshot tap 31", model.snapshot_word(31, 2),
                   {16'(model.acc_q[2][5][20]), 16'(model.acc_i[2][5][20])});
      expect_equal("lane 2 peak I", model.acc_i[2][5][20], 64 * 2 * 6);

      // a shift of 2 moves the peak one offset on, ALIGN one sample
      setup.shift = 2;
      setup.align = 8'h08;
      model = new(signal, setup);
      model.run();
      expect_equal("shifted peak", model.peak, 5 * 32 + 21);
      expect_equal("aligned lane, one sample in the old window", model.acc_i[3][5][20], 16 * 1 * 3 * 2);
      expect_equal("aligned lane, three samples in the new window", model.acc_i[3][5][21], 16 * 3 * 3 * 2);

      // tracking sums at the planted position
      position = '{phase: 5, offset: 20, shift: 0};
      setup.shift = 0;
      setup.align = '0;
      model = new(signal, setup);
      model.run();
      sums = track_symbol(model, 3, position, position, -1000);
      expect_equal("early sum", sums.early, 48 * amplitude);
      expect_equal("late sum", sums.late, 48 * amplitude);
      expect_equal("prompt sum", sums.prompt, 64 * amplitude);

      // a pulse at phase 30 wraps the snapshot
      segment = pulse_segment(200_000, 64, 300_000 + 30 * 64 + 20);
      segment.noise = 0;
      signal.add(segment);
      setup.t0 = 300_000;
      model = new(signal, setup);
      model.run();
      expect_equal("phase 30 peak", model.peak, 30 * 32 + 10);
      expect_equal("tap 63 wraps to index 10", model.snapshot_word(63, 0),
                   {16'(model.acc_q[0][0][10]), 16'(model.acc_i[0][0][10])});

      // carries
      check_step('{phase: 3, offset: 31, shift: 0}, 1, 64, '{phase: 4, offset: 0, shift: 1},
                 "carry into the next phase");
      check_step('{phase: 0, offset: 0, shift: 7}, -1, 64, '{phase: 30, offset: 31, shift: 6},
                 "carry into the previous phase");
      check_step('{phase: 2, offset: 3, shift: 4}, 1, 8, '{phase: 2, offset: 3, shift: 3}, "plain step");

      // loop filter: KP 64, KI 4 with a steady late pulse
      loop = new(64, 4, 16, '{phase: 1, offset: 1, shift: 0});
      for (int n = 0; n < 20; n++) void'(loop.update(5));
      // freq 80, pos sum of 68 + 72 + ... + 144 = 2120, one step at 2048
      expect_equal("loop freq", loop.freq, 80);
      expect_equal("loop pos", loop.pos, 2120 - 4096 + 0);
      if (position_index(loop.position, 16) != 10 || loop.position.shift != 1) miss("loop step with carry");

      // noise stays in range and averages near zero
      begin
        longint total = 0;
        for (int g = 0; g < 10000; g++) begin
          int value = noise_value(3, g, 1, 1);
          if (value < -1 || value > 1) miss("noise out of range");
          total += value;
        end
        if (total > 300 || total < -300) miss($sformatf("noise sum %0d", total));
      end
    endtask

    function segment_t train(int slot, int rate = 0);
      segment_t segment = pulse_segment(future_sample(), slot, top.smp_edges + 301);
      segment.rate = rate;
      return segment;
    endfunction

    function void quiet_now();
      signal.add(quiet_segment(future_sample()));
    endfunction

    task clear_irqs();
      reg_write(IRQ_STATUS, 32'h3F);
      irqs_clear = 1;
    endtask

    task expect_irq_port(bit wanted, string what);
      wait_cycles(12);
      if (top.irq !== wanted) miss($sformatf("irq is %b %s", top.irq, what));
    endtask

    // A short search that fixes g0 after a reset.
    task calibrate(string what);
      search_model model;
      toa_event_t found;
      configure(8, 4, 1, 2);
      signal.add(train(8));
      reg_write(CTRL, START);
      finish_search(what, model, found);
      quiet_now();
    endtask

    //--------------------------------------------------------------------------
    // workload: full search on eight lanes, readout of everything, tracking
    //--------------------------------------------------------------------------
    task run_workload();
      search_model model;
      toa_event_t found;
      search_regs_t regs;
      segment_t segment;
      int slot = 64;
      int symbols = 8;
      int search_cycles;
      int readout_cycles;
      longint low;
      longint high;
      watchdog_us = 150;
      bring_up();
      configure(slot, 4, symbols, 3);
      reg_write(IRQ_ENABLE, 32'h3F);
      segment = train(slot);
      for (int lane = 0; lane < LANES; lane++) segment.delay[lane] = lane * 1536;
      signal.add(segment);
      reg_write(CTRL, TRACK_EN | START);
      $display("workload: search started at cycle %0d", top.smp_edges);
      finish_search("workload search", model, found);
      $display("workload: detection at cycle %0d", found.cycle);

      // the detection and the snapshot raise DETECT and SNAP_READY
      read_search_regs(regs);
      if (!regs.status[5]) miss("STATUS.SNAP_HELD is not set after the snapshot");
      expect_equal("IRQ_STATUS after detection", regs.irq_status & 32'h3F, 32'h22);
      expect_irq_port(1, "with DETECT enabled and raised");
      clear_irqs();
      expect_irq_port(0, "after IRQ_STATUS is cleared");

      // SEARCH_CYCLES and READOUT_CYCLES have been held to the model and the
      // detection time above
      search_cycles = regs.search_cycles;
      readout_cycles = regs.readout_cycles;
      $display("FIGURE search_cycles %0d", search_cycles);
      $display("FIGURE hyp_per_cycle %0d", 32 * (slot / 2) * PHASES * symbols / search_cycles);
      $display("FIGURE readout_cycles %0d", readout_cycles);
      $display("FIGURE search_to_detection_cycles %0d", found.cycle - (g0 + model.setup.t0));

      // tracking goes on while the profile and snapshot are read
      tracking_done = 0;
      fork
        follow_tracking(model, 3, 1000, 0.0, 1);
        begin
          compare_profile(model, slot / 2, "workload");
          compare_snapshot(model, 0, LANES - 1, "workload");
          tracking_done = 1;
        end
      join
      check_track_regs(slot);
      $display("tracking: %0d symbols compared exactly, %0d with a change inside a window",
               track_exact, track_ambiguous);
      $display("FIGURE track_latency %0d", track_latency_max);
      stop_and_check_idle(slot);

      // TIME has carried into its upper half by now
      read_time(low, high);
      if (top.smp_edges - g0 < 65600) miss("the run ended before TIME passed 65536");
    endtask

    //--------------------------------------------------------------------------
    // track_late and track_early: drift across carries
    //--------------------------------------------------------------------------
    task run_drift(int slot, int window, int symbols, int shift, int rate, int updates,
                   int min_carries, int min_phase_carries);
      search_model model;
      toa_event_t found;
      logic [31:0] value;
      bring_up();
      configure(slot, window, symbols, shift);
      set_loop(255, 255);
      reg_write(IRQ_ENABLE, 32'h3F);
      signal.add(train(slot, rate));
      reg_write(CTRL, TRACK_EN | START);
      finish_search($sformatf("S = %0d search", slot), model, found);
      follow_tracking(model, updates, 8, 2.0);
      check_track_regs(slot);
      $display("tracking: %0d symbols exact, %0d ambiguous, %0d offset carries, %0d phase carries, worst pulse error %.2f samples, latency %0d",
               track_exact, track_ambiguous, track_carries, track_phase_carries, track_error_max,
               track_latency_max);
      if (track_carries < min_carries)
        miss($sformatf("only %0d offset carries during the drift", track_carries));
      if (track_phase_carries < min_phase_carries)
        miss($sformatf("only %0d phase carries during the drift", track_phase_carries));
      reg_read(IRQ_STATUS, value);
      if (value[IRQ_LOST]) miss("LOST during the drift");
      stop_and_check_idle(slot);
    endtask

    task run_track_late();
      watchdog_us = 60;
      run_drift(16, 3, 2, 0, 26, 40, 3, 0);
    endtask

    task run_track_early();
      watchdog_us = 60;
      run_drift(8, 4, 4, 7, -26, 56, 3, 1);
    endtask

    //--------------------------------------------------------------------------
    // short_slot: S = 64 then S = 32
    //--------------------------------------------------------------------------
    task run_short_slot();
      search_model wide;
      search_model narrow;
      toa_event_t found;
      longint t0;
      logic [12:0] addrs[$];
      logic [31:0] values[$];
      watchdog_us = 60;
      bring_up();
      calibrate("calibration search");

      configure(64, 4, 1, 2);
      start_placed_search(0, 5, 20, t0);
      finish_search("S = 64 search", wide, found);
      expect_equal("S = 64 placed peak", wide.peak, 5 * 32 + 20);
      quiet_now();

      configure(32, 4, 2, 2);
      start_placed_search(0, 5, 15, t0);
      finish_search("S = 32 search", narrow, found);
      expect_equal("S = 32 peak (5, 15)", narrow.peak, 5 * 16 + 15);
      if (narrow.right_energy != narrow.energy[6][0]) miss("model: right neighbour of (5, 15) is not (6, 0)");
      if (narrow.right_energy == 0) miss("model: right neighbour has no energy");

      // disabled offsets read 0, enabled ones the new energy
      for (int p = 0; p < 32; p++) begin
        addrs.push_back(13'(128 * p + 4 * 0));
        addrs.push_back(13'(128 * p + 4 * 15));
        addrs.push_back(13'(128 * p + 4 * 20));
      end
      for (int o = 16; o < 32; o++) begin
        addrs.push_back(13'(128 * 5 + 4 * o));
        addrs.push_back(13'(128 * 6 + 4 * o));
      end
      read_words(addrs, values);
      foreach (addrs[index]) begin
        int p = addrs[index] / 128;
        int o = (addrs[index] % 128) / 4;
        expect_equal($sformatf("S = 32 profile (%0d, %0d)", p, o), values[index], narrow.profile_word(p, o));
      end
    endtask

    //--------------------------------------------------------------------------
    // snapshot: wrap at phase 30, offsets 0 and 31, hold, skip and overwrite
    //--------------------------------------------------------------------------
    task run_snapshot();
      search_model first;
      search_model skipped;
      search_model second;
      search_model third;
      toa_event_t found;
      search_regs_t regs;
      longint t0;
      logic [31:0] value;
      logic [12:0] addrs[$];
      logic [31:0] values[$];
      watchdog_us = 120;
      bring_up();
      calibrate("calibration search");
      reg_write(CTRL, SNAP_RELEASE);
      reg_read(STATUS, value);
      if (value[5]) miss("SNAP_HELD after SNAP_RELEASE");
      reg_write(IRQ_ENABLE, 32'h3F);
      clear_irqs();

      // peak at phase 30: taps wrap over index 991
      configure(64, 4, 1, 3);
      start_placed_search(0, 30, 10, t0);
      finish_search("phase 30 search", first, found);
      expect_equal("phase 30 placed peak", first.peak, 30 * 32 + 10);
      read_search_regs(regs);
      if (!regs.status[5]) miss("SNAP_HELD is not set after the snapshot");
      if (!regs.irq_status[IRQ_SNAP_READY]) miss("SNAP_READY is not raised");
      compare_snapshot(first, 0, LANES - 1, "phase 30");
      clear_irqs();

      // a detection while held leaves the snapshot and raises SNAP_SKIPPED
      quiet_now();
      start_placed_search(0, 12, 0, t0);
      finish_search("search while held", skipped, found);
      read_search_regs(regs);
      if (!regs.irq_status[IRQ_SKIPPED]) miss("SNAP_SKIPPED is not raised");
      if (regs.irq_status[IRQ_SNAP_READY]) miss("SNAP_READY is raised while the snapshot is held");
      for (int tap = 0; tap < 64; tap += 9)
        for (int lane = 0; lane < LANES; lane += 7) addrs.push_back(SNAPSHOT_BASE + 13'(32 * tap + 4 * lane));
      read_words(addrs, values);
      foreach (addrs[index])
        expect_equal($sformatf("held snapshot word 0x%04h", addrs[index]), values[index],
                     first.snapshot_word((addrs[index] - SNAPSHOT_BASE) / 32, (addrs[index] % 32) / 4));

      // peak at offset 0; the snapshot is read while it is written
      reg_write(CTRL, SNAP_RELEASE);
      clear_irqs();
      quiet_now();
      start_placed_search(0, 12, 0, t0);
      begin
        bit ok;
        wait_toa(PHASES * 64 + 2000, found, ok);
        if (!ok) begin
          miss("offset 0 search: no detection");
          return;
        end
      end
      wait_cycles(6);
      addrs = '{SNAPSHOT_BASE + 13'(32 * 63 + 4 * 7), SNAPSHOT_BASE + 13'(32 * 0 + 4 * 0)};
      read_words(addrs, values);
      check_search("offset 0 search", found, 1, second, regs);
      expect_equal("offset 0 placed peak", second.peak, 12 * 32);
      expect_equal("snapshot word read while written (tap 63, lane 7)", values[0],
                   second.snapshot_word(63, 7));
      expect_equal("snapshot word read while written (tap 0, lane 0)", values[1], second.snapshot_word(0, 0));
      if (first.snapshot_word(63, 7) == second.snapshot_word(63, 7)) miss("the overwrite check has no teeth");
      compare_snapshot(second, 0, LANES - 1, "offset 0");

      // peak at offset 31
      reg_write(CTRL, SNAP_RELEASE);
      quiet_now();
      start_placed_search(0, 20, 31, t0);
      finish_search("offset 31 search", third, found);
      expect_equal("offset 31 placed peak", third.peak, 20 * 32 + 31);
      compare_snapshot(third, 0, LANES - 1, "offset 31");

      // STOP during the snapshot leaves it unheld
      reg_write(CTRL, SNAP_RELEASE);
      quiet_now();
      start_placed_search(0, 7, 9, t0);
      begin
        bit ok;
        wait_toa(PHASES * 64 + 2000, found, ok);
        if (!ok) miss("last search: no detection");
      end
      reg_write(CTRL, STOP);
      wait_cycles(400);
      reg_read(STATUS, value);
      if (value[5]) miss("SNAP_HELD after STOP during the snapshot");
      expect_equal("STATE after STOP during the snapshot", value[2:0], STATE_IDLE);
    endtask

    //--------------------------------------------------------------------------
    // reset_smp: rst_smp_n alone in mid-traffic
    //--------------------------------------------------------------------------
    task check_reset_values(logic [31:0] loop_expected);
      logic [31:0] values[$];
      read_words('{ID, CTRL, CONFIG, CODE0, CODE1, THRESH, LOOP, LOSS_LEVEL, ALIGN, STATUS, IRQ_STATUS,
                   IRQ_ENABLE, EBUF_ERROR, NOISE, PEAK, PEAK_ENERGY, PEAK_LEFT, PEAK_RIGHT, SEARCH_T0,
                   TRACK, LOOP_STATE, SEARCH_CYCLES, READOUT_CYCLES}, values);
      expect_equal("ID", values[0], 32'h5441_4351);
      expect_equal("CTRL", values[1], 0);
      expect_equal("CONFIG", values[2], 32'h0407_021F);
      expect_equal("CODE0", values[3], 0);
      expect_equal("CODE1", values[4], 0);
      expect_equal("THRESH", values[5], 32'h0004_8030);
      expect_equal("LOOP", values[6], loop_expected);
      expect_equal("LOSS_LEVEL", values[7], 0);
      expect_equal("ALIGN", values[8], 0);
      expect_equal("STATUS", values[9], 32'h0000_FF00);
      expect_equal("IRQ_STATUS", values[10], 0);
      expect_equal("IRQ_ENABLE", values[11], 0);
      expect_equal("EBUF_ERROR", values[12], 0);
      expect_equal("NOISE", values[13], 0);
      expect_equal("PEAK", values[14], 0);
      expect_equal("PEAK_ENERGY", values[15], 0);
      expect_equal("PEAK_LEFT", values[16], 0);
      expect_equal("PEAK_RIGHT", values[17], 0);
      expect_equal("SEARCH_T0", values[18], 0);
      expect_equal("TRACK", values[19], 0);
      expect_equal("LOOP_STATE", values[20], 0);
      expect_equal("SEARCH_CYCLES", values[21], 0);
      expect_equal("READOUT_CYCLES", values[22], 0);
    endtask

    // waits until the data phase of the transfer on the bus is held by the slave
    task wait_data_phase_held();
      do @(negedge ahb.hclk); while (ahb.hreadyout !== 1'b0);
    endtask

    task reset_settings();
      config_value = 32'h0407_021F;
      thresh_value = 32'h0004_8030;
      loop_value = 32'h0000_0440;
      align_value = '0;
      g0_known = 0;
    endtask

    task run_reset_smp();
      search_model model;
      toa_event_t found;
      ahb_xfer xfers[$];
      ahb_xfer first[$];
      logic [31:0] loop_expected;
      logic [31:0] value;
      watchdog_us = 60;
      bring_up();
      configure(64, 4, 2, 1);
      set_thresh(32'h0003_6028);
      set_loop(8'h33, 8'h11);
      reg_write(LOSS_LEVEL, 32'h1234);
      reg_write(IRQ_ENABLE, 32'h3F);
      signal.add(train(64));
      reg_write(CTRL, TRACK_EN | START);
      wait_cycles(1500);

      // an access waiting for the clk_half side when the reset asserts
      xfers.push_back(xfer(STATUS));
      fork
        master.run(xfers);
        begin
          wait_data_phase_held();
          #(1234);
          top.rst_smp_n = 0;
        end
      join
      if (!xfers[0].error) miss("an access in flight at rst_smp_n did not end with ERROR");
      if (xfers[0].bad_response) miss("the ERROR response does not take two cycles");

      // every access while the reset is active
      expect_error(THRESH, 0);
      expect_error(THRESH, 1, 32'h0001_1111);
      expect_error(ID, 0);
      expect_error(CTRL, 1, START);
      wait_cycles(100);

      // release in the middle of an hclk cycle and access at once
      @(posedge ahb.hclk);
      #(200);
      release_smp_reset();
      #(300);
      first.push_back(xfer(LOOP, 1, 32'h0000_2211));
      first.push_back(xfer(THRESH));
      master.run(first, 1);
      foreach (first[index])
        if (first[index].bad_response) miss("the ERROR response does not take two cycles");
      $display("first access after rst_smp_n: write %s, read %s", first[0].error ? "ERROR" : "OKAY",
               first[1].error ? "ERROR" : "OKAY");
      if (!first[1].error) expect_equal("THRESH read at release", first[1].rdata, 32'h0004_8030);
      loop_expected = first[0].error ? 32'h0000_0440 : 32'h0000_2211;
      wait_cycles(100);
      reset_settings();
      loop_value = loop_expected;
      check_reset_values(loop_expected);
      if (top.irq !== 1'b0) miss("irq after rst_smp_n");

      // the START before the reset does not come back
      wait_cycles(PHASES * 64 * 2 + 1200);
      if (toa_events.size() != 0) miss("a search ran after rst_smp_n");
      reg_read(STATUS, value);
      expect_equal("STATE after rst_smp_n", value[2:0], STATE_IDLE);

      // and the design works again, with WINDOW_M2 = 3 (a window of four)
      read_time(g0_low, g0_high);
      quiet_now();
      configure(16, 4, 2, 1);
      config_value[9:8] = 2'd3;
      reg_write(CONFIG, config_value);
      signal.add(train(16));
      reg_write(CTRL, START);
      finish_search("search after rst_smp_n", model, found);
    endtask

    //--------------------------------------------------------------------------
    // reset_ahb: hresetn alone in mid-traffic
    //--------------------------------------------------------------------------
    task run_reset_ahb();
      search_model model;
      toa_event_t found;
      search_regs_t regs;
      ahb_xfer xfers[$];
      ahb_xfer first[$];
      logic [31:0] t0_before;
      logic [31:0] code0;
      logic [31:0] code1;
      logic [31:0] values[$];
      watchdog_us = 40;
      bring_up();
      configure(16, 2, 4, 2);
      reg_write(IRQ_ENABLE, 32'h02);
      signal.add(train(16));
      reg_write(CTRL, START);
      reg_read(SEARCH_T0, t0_before);
      wait_cycles(300);

      // hresetn while a write waits for the clk_half side
      xfers.push_back(xfer(IRQ_ENABLE, 1, 32'h3F));
      fork
        master.run(xfers);
        begin
          wait_data_phase_held();
          #(700);
          ahb.hresetn = 0;
        end
      join
      if (!xfers[0].aborted) miss("the master did not see hresetn");

      // a transfer offered while hresetn is active is not accepted
      @(posedge ahb.hclk);
      #(500);
      ahb.hsel = 1;
      ahb.htrans = HTRANS_NONSEQ;
      ahb.haddr = CTRL;
      ahb.hwrite = 1;
      @(posedge ahb.hclk);
      #(500);
      ahb.hwdata = STOP;
      master.drive_idle();
      repeat (6) @(posedge ahb.hclk);

      // release, with a NONSEQ in the first hclk cycle
      #(500);
      ahb.hresetn = 1;
      first.push_back(xfer(LOSS_LEVEL, 1, 32'h0005_A5A5));
      first.push_back(xfer(LOSS_LEVEL));
      master.run(first, 1);
      if (first[0].error || !first[0].done) miss("the first write after hresetn was not accepted");
      if (first[1].error) miss("the read after the first write ended with ERROR");
      expect_equal("LOSS_LEVEL written in the first cycle after hresetn", first[1].rdata, 32'h0005_A5A5);

      // the search finishes as started, with its settings
      finish_search("search across hresetn", model, found);
      read_search_regs(regs);
      expect_equal("SEARCH_T0 after hresetn", regs.t0, t0_before);
      code_words(chips, code0, code1);
      read_words('{CONFIG, CODE0, CODE1, IRQ_ENABLE}, values);
      expect_equal("CONFIG after hresetn", values[0], config_value);
      expect_equal("CODE0 after hresetn", values[1], code0);
      expect_equal("CODE1 after hresetn", values[2], code1);
      if (values[3] != 32'h02 && values[3] != 32'h3F)
        miss($sformatf("IRQ_ENABLE is 0x%08h after an interrupted write", values[3]));
    endtask

    //--------------------------------------------------------------------------
    // ahb: register behaviour and responses
    //--------------------------------------------------------------------------
    task check_rw(logic [12:0] addr, logic [31:0] mask, logic [31:0] pattern, string name);
      logic [31:0] saved;
      reg_read(addr, saved);
      reg_write(addr, pattern);
      expect_reg(addr, pattern & mask, {name, " after a write"});
      reg_write(addr, ~pattern);
      expect_reg(addr, ~pattern & mask, {name, " after a second write"});
      reg_write(addr, saved);
    endtask

    task check_read_only(logic [12:0] addr, string name);
      logic [31:0] previous;
      logic [31:0] current;
      reg_read(addr, previous);
      expect_error(addr, 1, ~previous);
      reg_read(addr, current);
      if (addr != TIME) expect_equal({name, " after a refused write"}, current, previous);
    endtask

    // Searches without a pulse under AUTO_RESTART: each raises DONE, and
    // SEARCH_T0 then moves on by at least one search.
    task check_restarts(int slot, int restarts);
      logic [31:0] t0_before;
      logic [31:0] value;
      longint deadline;
      int seen = 0;
      reg_read(SEARCH_T0, t0_before);
      deadline = top.smp_edges + (restarts + 1) * (PHASES * slot + 1000);
      while (seen < restarts && top.smp_edges < deadline) begin
        reg_read(SEARCH_T0, value);
        if (value != t0_before) begin
          if (value < t0_before + PHASES * slot)
            miss($sformatf("SEARCH_T0 moved from %0d to %0d, by less than a search", t0_before, value));
          reg_read(IRQ_STATUS, value);
          if (!value[IRQ_DONE]) miss("DONE is not raised before an automatic restart");
          reg_write(IRQ_STATUS, 32'(1 << IRQ_DONE));
          reg_read(SEARCH_T0, t0_before);
          seen++;
        end
      end
      if (seen < restarts)
        miss($sformatf("%0d searches began under AUTO_RESTART, expected %0d", seen, restarts));
      if (toa_events.size() != 0) miss("a detection without a pulse");
    endtask

    task run_ahb();
      longint done_cycle;
      ahb_xfer snapshot_xfers[$];
      search_model model;
      search_regs_t regs;
      toa_event_t found;
      ahb_xfer xfers[$];
      logic [31:0] value;
      logic [31:0] values[$];
      logic [31:0] code0;
      logic [31:0] code1;
      bit ok;
      longint low;
      longint high;
      watchdog_us = 80;
      bring_up();

      // reset values
      check_reset_values(32'h0000_0440);

      // read and write
      check_rw(CONFIG, 32'h071F_031F, 32'h0516_0215, "CONFIG");
      check_rw(CODE0, 32'hFFFF_FFFF, 32'h5A3C_96E1, "CODE0");
      check_rw(CODE1, 32'h3FFF_FFFF, 32'hA5C3_691E, "CODE1");
      check_rw(THRESH, 32'h000F_FFFF, 32'h1234_5678, "THRESH");
      check_rw(LOOP, 32'h0000_FFFF, 32'h8765_4321, "LOOP");
      check_rw(LOSS_LEVEL, 32'h000F_FFFF, 32'hC3A5_F00F, "LOSS_LEVEL");
      check_rw(ALIGN, 32'h0000_00FF, 32'hFFFF_FF5A, "ALIGN");
      check_rw(IRQ_ENABLE, 32'h0000_003F, 32'h0000_0015, "IRQ_ENABLE");
      reg_write(CTRL, STOP | TRACK_EN | AUTO_RESTART | SNAP_RELEASE);
      expect_reg(CTRL, TRACK_EN | AUTO_RESTART, "CTRL after writing its strobes and mode bits");
      reg_write(CTRL, 0);
      expect_reg(CTRL, 0, "CTRL cleared");

      // read-only registers refuse writes
      check_read_only(ID, "ID");
      check_read_only(STATUS, "STATUS");
      check_read_only(NOISE, "NOISE");
      check_read_only(PEAK, "PEAK");
      check_read_only(PEAK_ENERGY, "PEAK_ENERGY");
      check_read_only(PEAK_LEFT, "PEAK_LEFT");
      check_read_only(PEAK_RIGHT, "PEAK_RIGHT");
      check_read_only(SEARCH_T0, "SEARCH_T0");
      check_read_only(TRACK, "TRACK");
      check_read_only(TIME, "TIME");
      check_read_only(LOOP_STATE, "LOOP_STATE");
      check_read_only(SEARCH_CYCLES, "SEARCH_CYCLES");
      check_read_only(READOUT_CYCLES, "READOUT_CYCLES");

      // size, alignment, unmapped addresses and the memory windows
      expect_error(THRESH, 0, 0, HSIZE_BYTE);
      expect_error(THRESH, 1, 32'hFFFF_FFFF, HSIZE_HALF);
      expect_error(THRESH, 1, 32'hFFFF_FFFF, 3'b011);
      expect_error(THRESH + 13'd1, 0);
      expect_error(THRESH + 13'd2, 1, 32'hFFFF_FFFF);
      expect_error(LOOP + 13'd3, 1, 32'hFFFF_FFFF);
      expect_error(13'h0004, 0, 0, HSIZE_HALF);
      expect_reg(THRESH, 32'h0004_8030, "THRESH after refused writes");
      expect_reg(LOOP, 32'h0000_0440, "LOOP after refused writes");
      expect_error(13'h1860, 0);
      expect_error(13'h1860, 1, 32'h1);
      expect_error(13'h1900, 0);
      expect_error(13'h1FFC, 1, 32'h1);
      expect_error(13'h0000, 1, 32'h1);
      expect_error(13'h0FFC, 1, 32'h1);
      expect_error(13'h1000, 1, 32'h1);
      expect_error(13'h17FC, 1, 32'h1);

      // IDLE, BUSY and unselected transfers: no wait state and no effect
      xfers = {};
      xfers.push_back(xfer(THRESH, 1, 32'h0000_0001, HSIZE_WORD, HTRANS_IDLE));
      xfers.push_back(xfer(THRESH, 1, 32'h0000_0002, HSIZE_WORD, HTRANS_BUSY));
      xfers.push_back(xfer(CTRL, 1, START, HSIZE_WORD, HTRANS_NONSEQ, 0));
      xfers.push_back(xfer(ID));
      xfers.push_back(xfer(CTRL, 0, 0, HSIZE_WORD, HTRANS_IDLE));
      transfer(xfers);
      for (int index = 0; index < 5; index++) begin
        if (index == 3) continue;
        if (xfers[index].error || xfers[index].waits != 0)
          miss($sformatf("transfer %0d (IDLE, BUSY or unselected) had %0d wait states, error %b", index,
                         xfers[index].waits, xfers[index].error));
      end
      expect_equal("ID after IDLE and BUSY", xfers[3].rdata, 32'h5441_4351);
      expect_reg(THRESH, 32'h0004_8030, "THRESH after IDLE and BUSY writes");
      wait_cycles(50);
      expect_reg(STATUS, STATE_IDLE, "STATE after an unselected START", 32'h7);

      // back-to-back transfers, each waited for in turn
      xfers = {};
      xfers.push_back(xfer(ID));
      xfers.push_back(xfer(THRESH, 1, 32'h0002_4010));
      xfers.push_back(xfer(THRESH));
      xfers.push_back(xfer(LOOP, 1, 32'h0000_0810));
      xfers.push_back(xfer(LOOP));
      xfers.push_back(xfer(ID));
      transfer(xfers);
      foreach (xfers[index])
        if (xfers[index].error) miss($sformatf("pipelined transfer %0d ended with ERROR", index));
      expect_equal("pipelined ID", xfers[0].rdata, 32'h5441_4351);
      expect_equal("pipelined THRESH", xfers[2].rdata, 32'h0002_4010);
      expect_equal("pipelined LOOP", xfers[4].rdata, 32'h0000_0810);
      expect_equal("pipelined ID again", xfers[5].rdata, 32'h5441_4351);
      set_thresh(32'h0004_8030);
      set_loop(8'h40, 8'h04);

      // START and STOP together: STOP wins
      reg_write(CTRL, START | STOP);
      wait_cycles(200);
      expect_reg(STATUS, STATE_IDLE, "STATE after START with STOP", 32'h7);
      expect_reg(SEARCH_T0, 0, "SEARCH_T0 after START with STOP");

      // TIME counts every clk_smp cycle
      read_time(low, high);
      if (high < g0_low || low > g0_high) miss("TIME does not count one per clk_smp cycle");

      // a search without a pulse raises DONE; W1C
      configure(4, 4, 1, 0);
      reg_write(IRQ_ENABLE, 32'h01);
      reg_write(CTRL, START);
      finish_search("search without a pulse", model, found, 0);
      expect_irq_port(1, "with DONE raised and enabled");
      reg_write(IRQ_ENABLE, 32'h3E);
      expect_irq_port(0, "with DONE raised but masked");
      reg_write(IRQ_ENABLE, 32'h01);
      expect_irq_port(1, "with DONE enabled again");
      reg_write(IRQ_STATUS, 32'h3E);
      expect_reg(IRQ_STATUS, 32'h01, "IRQ_STATUS after writing 0 to DONE", 32'h3F);
      reg_write(IRQ_STATUS, 32'h01);
      expect_reg(IRQ_STATUS, 32'h00, "IRQ_STATUS after writing 1 to DONE", 32'h3F);
      expect_irq_port(0, "after DONE is cleared");

      // with AUTO_RESTART a search without a detection is followed by another
      reg_write(CTRL, AUTO_RESTART | START);
      check_restarts(4, 2);
      reg_write(CTRL, STOP);
      wait_cycles(50);
      expect_reg(STATUS, STATE_IDLE, "STATE after STOP of the restarting searches", 32'h7);
      reg_write(IRQ_STATUS, 32'h3F);

      // fixes g0 for the searches below
      calibrate("calibration search");

      // idle-only writes outside idle; THRESH takes effect at once
      configure(64, 4, 1, 2);
      begin
        segment_t faint = train(64);
        faint.amp_i = '{default: 1};
        faint.amp_q = '{default: 1};
        signal.add(faint);
      end
      reg_write(CTRL, START);
      wait_cycles(100);
      code_words(chips, code0, code1);
      expect_error(CONFIG, 1, 32'h0000_0003);
      expect_error(CODE0, 1, 32'h0);
      expect_error(CODE1, 1, 32'h0);
      expect_error(ALIGN, 1, 32'hFF);
      read_words('{CONFIG, CODE0, CODE1, ALIGN}, values);
      expect_equal("CONFIG after a refused write", values[0], config_value);
      expect_equal("CODE0 after a refused write", values[1], code0);
      expect_equal("CODE1 after a refused write", values[2], code1);
      expect_equal("ALIGN after a refused write", values[3], 0);
      set_thresh(32'h0004_FFFF);
      clear_irqs();
      finish_search("search with thresholds raised during it", model, found, 0);
      set_thresh(32'h0004_8030);
      quiet_now();

      // a profile read during the readout waits for the detection, and a
      // snapshot read right after it waits for the new snapshot
      configure(64, 4, 1, 2);
      signal.add(train(64));
      toa_events.delete();
      clear_irqs();
      reg_write(CTRL, SNAP_RELEASE);
      reg_write(CTRL, START);
      poll_status(STATE_READOUT, PHASES * 64 + 400, ok);
      if (!ok) miss("STATE never showed the readout");
      xfers = {};
      xfers.push_back(xfer(13'h0000));
      transfer(xfers);
      snapshot_xfers = {};
      snapshot_xfers.push_back(xfer(SNAPSHOT_BASE + 13'(32 * 40 + 4 * 3)));
      transfer(snapshot_xfers);
      wait_toa(1000, found, ok);
      if (!ok) begin
        miss("no detection after the readout");
        return;
      end
      check_search("search read during its readout", found, 1, model, regs);
      done_cycle = cycle_at(xfers[0].done_at);
      if (done_cycle < found.cycle)
        miss("a profile read during the readout ended previous the detection");
      expect_equal("profile word read during the readout", xfers[0].rdata, model.profile_word(0, 0));
      expect_equal("snapshot word read while the snapshot is written", snapshot_xfers[0].rdata,
                   model.snapshot_word(40, 3));
    endtask

    //--------------------------------------------------------------------------
    // ebuf: ADC phases across the period, missing and extra edges, ALIGN
    //--------------------------------------------------------------------------
    task reset_smp_only();
      top.rst_smp_n = 0;
      wait_cycles(30);
      #(300);
      release_smp_reset();
      reset_settings();
      wait_cycles(60);
      read_time(g0_low, g0_high);
    endtask

    task expect_buffers_clean(string what);
      logic [31:0] values[$];
      read_words('{EBUF_ERROR, IRQ_STATUS, STATUS}, values);
      expect_equal({what, ": EBUF_ERROR"}, values[0], 0);
      expect_equal({what, ": IRQ_STATUS.EBUF_ERROR"}, values[1][IRQ_EBUF], 0);
      expect_equal({what, ": EBUF_RUN"}, values[2][15:8], 8'hFF);
    endtask

    task expect_buffer_error(logic [7:0] lanes, string what);
      logic [31:0] values[$];
      wait_cycles(60);
      read_words('{EBUF_ERROR, IRQ_STATUS}, values);
      expect_equal({what, ": EBUF_ERROR"}, values[0], lanes);
      if (!values[1][IRQ_EBUF]) miss({what, ": IRQ_STATUS.EBUF_ERROR is not raised"});
      expect_irq_port(1, {what, " with EBUF_ERROR enabled"});
      reg_write(EBUF_ERROR, 32'hFF);
      reg_write(IRQ_STATUS, 32'(1 << IRQ_EBUF));
      read_words('{EBUF_ERROR, IRQ_STATUS}, values);
      expect_equal({what, ": EBUF_ERROR after W1C"}, values[0], 0);
      expect_equal({what, ": IRQ_STATUS.EBUF_ERROR after W1C"}, values[1][IRQ_EBUF], 0);
      expect_irq_port(0, {what, " after W1C"});
    endtask

    // Moves each lane's clock edge between 7 ps before and 7 ps after a
    // clk_smp edge, every lane on its own pattern, and leaves them before it.
    task nudge_edges(int cycles);
      bit late[LANES] = '{default: 0};
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(posedge top.clk_smp);
        for (int lane = 0; lane < LANES; lane++)
          if ((cycle + 5 * lane) % (9 + 2 * lane) == 0) begin
            late[lane] = !late[lane];
            adc_drivers[lane].nudge_phase(late[lane] ? 7 : period - 7);
          end
      end
      for (int lane = 0; lane < LANES; lane++)
        if (late[lane]) adc_drivers[lane].nudge_phase(period - 7);
      wait_cycles(4);
    endtask

    task run_ebuf();
      search_model model;
      toa_event_t found;
      segment_t segment;
      logic [31:0] value;
      longint deadline;
      longint drift_phases[5] = '{200, 410, 600, period - 7, period + 7};
      watchdog_us = 60;

      // scan_clk, where the run gives it a period, runs while scan_mode is 0, which must
      // not let it through
      start_scan_clock();

      // eight phases 104 ps apart, then eight more at the ends of the period
      for (int lane = 0; lane < LANES; lane++) adc_drivers[lane].set_phase(52 + 104 * lane);
      bring_up();
      wait_cycles(400);
      expect_buffers_clean("phases 52 to 780 ps");
      calibrate("search at phases 52 to 780 ps");

      top.rst_smp_n = 0;
      for (int lane = 0; lane < LANES; lane++)
        adc_drivers[lane].set_phase((lane == LANES - 1) ? period - 1 : 1 + 104 * lane);
      wait_cycles(10);
      reset_smp_only();
      wait_cycles(400);
      expect_buffers_clean("phases 1 to 832 ps");
      calibrate("search at phases 1 to 832 ps");

      // Lane 0's edges drift a whole period later in steps of about 200 ps, with the
      // sample sequence going on. The step across the falling edge moves only the
      // falling-edge copy, which is no slip. The step across the rising edge moves the
      // other copy too, and with both copies off their recorded distances the buffer
      // reports the slip that a whole period amounts to. The lap bits cannot see it.
      reg_write(IRQ_ENABLE, 32'(1 << IRQ_EBUF));
      foreach (drift_phases[step]) begin
        adc_drivers[0].nudge_phase(drift_phases[step]);
        wait_cycles(8);
        if (drift_phases[step] == 600) expect_buffers_clean("lane 0 edges moved across the falling edge");
      end
      adc_drivers[0].set_phase(1);
      expect_buffer_error(8'h01, "lane 0 edges a whole period later");

      // one missing edge
      adc_drivers[2].skip_pending = 1;
      expect_buffer_error(8'h04, "missing edge on lane 2");
      reset_smp_only();
      reg_write(IRQ_ENABLE, 32'(1 << IRQ_EBUF));

      // one extra edge; the buffer restarts on its own
      adc_drivers[5].extra_pending = 1;
      expect_buffer_error(8'h20, "extra edge on lane 5");
      deadline = top.smp_edges + 200;
      value = '0;
      while (value[15:8] != 8'hFF && top.smp_edges < deadline) reg_read(STATUS, value);
      if (value[15:8] != 8'hFF) miss("lane 5 did not restart after its error");
      calibrate("search after a buffer restart");

      // Every edge 7 ps before a clk_smp edge, then moved across it and back
      // during a search. Only the rising-edge copies of the write pointers
      // see the moves, so no lane may report an error or lose a sample.
      top.rst_smp_n = 0;
      for (int lane = 0; lane < LANES; lane++) adc_drivers[lane].set_phase(period - 7);
      wait_cycles(10);
      reset_smp_only();
      reg_write(IRQ_ENABLE, 32'(1 << IRQ_EBUF));
      wait_cycles(300);
      calibrate("search at 826 ps");
      configure(16, 4, 2, 1);
      signal.add(train(16));
      reg_write(CTRL, START);
      nudge_edges(PHASES * 16 * 2);
      finish_search("search while the edges move", model, found);
      quiet_now();
      expect_buffers_clean("edges moved across a clk_smp edge");

      // At 826 ps the rising-edge copy sees a slip one cycle before the
      // falling-edge copy does. Lanes 0, 1, 3, 4 and 6 miss an edge, which
      // only the distance check can see, and lane 7 gets an extra one.
      foreach (adc_drivers[lane]) begin
        if (lane inside {0, 1, 3, 4, 6}) adc_drivers[lane].skip_pending = 1;
        if (lane == 7) adc_drivers[lane].extra_pending = 1;
      end
      expect_buffer_error(8'hDB, "slips at 826 ps");
      reset_smp_only();

      // lane 6 one sample late, the others delayed by ALIGN
      segment = train(8);
      segment.lag[6] = 1;
      signal.add(segment);
      configure(8, 4, 2, 2, 8'hBF);
      reg_write(CTRL, SNAP_RELEASE);
      reg_write(CTRL, START);
      finish_search("search with ALIGN", model, found);
      compare_snapshot(model, 5, 7, "ALIGN");

      check_scan_mode();
    endtask

    //--------------------------------------------------------------------------
    // Scan mode: every register on scan_clk, clk_half's gate held open
    //--------------------------------------------------------------------------
    longint scan_period = 0;
    bit scan_watch = 0;

    // The first edge falls in the middle of an hclk high phase, so that no scan_clk
    // edge meets an hclk edge.
    task start_scan_clock();
      longint hclk_edge = ahb.hclk_first_edge;
      if (scan_period == 0) return;
      if ($time + 2000 > hclk_edge)
        hclk_edge += (($time + 2000 - hclk_edge) / hclk_period + 1) * hclk_period;
      top.scan_first_edge = hclk_edge + hclk_period / 4;
      top.scan_period = scan_period;
    endtask

    task stop_scan_clock();
      top.scan_period = 0;
      #(scan_period);
    endtask

    // scan_mode changes only while clk_smp, every clk_adc and scan_clk are low, so
    // that no multiplexer output rises
    task wait_clocks_low();
      bit all_low;
      do begin
        @(negedge top.clk_smp);
        #(20);
        all_low = (top.scan_clk === 1'b0);
        foreach (adc_drivers[lane]) if (adc_drivers[lane].port.clk !== 1'b0) all_low = 0;
      end while (!all_low);
    endtask

    // one read on the bus clocked by scan_clk, with the master's timing
    task scan_read(logic [12:0] addr, output logic [31:0] value, output longint first_edge,
                   output longint last_edge);
      int waits = 0;
      @(posedge top.scan_clk);
      first_edge = top.scan_edges;
      #(master.drive_delay);
      master.drive_address(xfer(addr));
      @(posedge top.scan_clk);
      #(master.drive_delay);
      master.drive_idle();
      do begin
        @(negedge top.scan_clk);
        waits++;
        if (waits > 40) begin
          miss($sformatf("read 0x%04h in scan mode: hreadyout stayed low for 40 scan_clk cycles", addr));
          finish_bench();
        end
      end while (ahb.hreadyout !== 1'b1);
      if (ahb.hresp !== 1'b0) miss($sformatf("read 0x%04h in scan mode ended with ERROR", addr));
      value = ahb.hrdata;
      if ($isunknown(value)) miss($sformatf("read 0x%04h in scan mode returned unknown bits", addr));
      @(posedge top.scan_clk);
      last_edge = top.scan_edges;
    endtask

    // toa_phase inverts at every scan_clk edge and only there, and nothing else moves
    task watch_scan_outputs(logic [108:0] results, logic valid);
      logic phase_before = top.toa_phase;
      bit failed = 0;
      fork
        while (scan_watch && !failed) begin
          @(top.toa_phase);
          if (scan_watch && top.scan_clk !== 1'b1) begin
            miss("toa_phase changes in scan mode while scan_clk is low");
            failed = 1;
          end
        end
        while (scan_watch && !failed) begin
          @(negedge top.scan_clk);
          if (top.toa_phase === phase_before) begin
            miss("toa_phase does not invert at every scan_clk edge in scan mode");
            failed = 1;
          end
          if ({top.toa_index, top.toa_energy, top.toa_early, top.toa_late, top.toa_shift} !== results
              || top.toa_valid !== valid || top.irq !== 1'b0) begin
            miss("a result output or irq changes in scan mode");
            failed = 1;
          end
          phase_before = top.toa_phase;
        end
      join_none
    endtask

    // The bus and the clk_half side run on scan_clk. TIME counts scan_clk edges from
    // where clk_smp left it, and reads an odd and an even number of edges apart differ
    // by exactly that number.
    task check_scan_reads(longint time_entry, longint base);
      logic [31:0] value;
      longint first_edge;
      longint last_edge;
      longint time_read[3];
      longint time_first[3];
      scan_read(LOSS_LEVEL, value, first_edge, last_edge);
      expect_equal("LOSS_LEVEL in scan mode after an hclk write", value, 32'h0001_2345);
      scan_read(EBUF_ERROR, value, first_edge, last_edge);
      expect_equal("EBUF_ERROR in scan mode", value, 0);
      scan_read(STATUS, value, first_edge, last_edge);
      expect_equal("EBUF_RUN in scan mode", value[15:8], 8'hFF);
      for (int read = 0; read < 3; read++) begin
        if (read == 2) @(posedge top.scan_clk);
        scan_read(TIME, value, first_edge, last_edge);
        time_read[read] = value;
        time_first[read] = first_edge;
        if (value < time_entry + first_edge - base || value > time_entry + last_edge - base)
          miss($sformatf("TIME reads %0d in scan mode, expected %0d to %0d", value,
                         time_entry + first_edge - base, time_entry + last_edge - base));
      end
      for (int read = 1; read < 3; read++)
        expect_equal($sformatf("TIME step over %0d scan_clk edges", time_first[read] - time_first[read - 1]),
                     time_read[read] - time_read[read - 1], time_first[read] - time_first[read - 1]);
    endtask

    task check_scan_mode();
      logic [108:0] results;
      logic valid;
      logic phase;
      ahb_xfer xfers[$];
      longint entry_edge;
      longint base;
      longint scanned = 0;
      longint low;
      longint high;

      // an idle engine, buffer errors on irq, and LOSS_LEVEL known
      reg_write(IRQ_ENABLE, 32'(1 << IRQ_EBUF));
      reg_write(IRQ_STATUS, 32'h3F);
      reg_write(LOSS_LEVEL, 32'h0001_2345);
      expect_buffers_clean("before scan mode");
      if (scan_period > 0) stop_scan_clock();
      wait_clocks_low();
      monitor_on = 0;
      results = {top.toa_index, top.toa_energy, top.toa_early, top.toa_late, top.toa_shift};
      valid = top.toa_valid;
      phase = top.toa_phase;
      entry_edge = top.smp_edges;
      top.scan_mode = 1;

      // With scan_clk stopped nothing may move while clk_smp, hclk and every clk_adc run
      // on. No output changes, no buffer takes a sample and the bus ignores a write.
      xfers.push_back(xfer(LOSS_LEVEL, 1, 32'h0005_4321));
      fork
        transfer(xfers);
        repeat (101) begin
          @(negedge top.clk_smp);
          if ({top.toa_index, top.toa_energy, top.toa_early, top.toa_late, top.toa_shift} !== results
              || top.toa_valid !== valid || top.toa_phase !== phase || top.irq !== 1'b0)
            miss("an output changes in scan mode while scan_clk is stopped");
        end
      join
      if (xfers[0].waits != 0 || xfers[0].error)
        miss("the bus answers an hclk transfer in scan mode while scan_clk is stopped");

      // scan_clk clocks everything, clk_half at every edge
      if (scan_period > 0) begin
        base = top.scan_edges;
        start_scan_clock();
        @(posedge top.scan_clk);
        scan_watch = 1;
        watch_scan_outputs(results, valid);
        check_scan_reads(entry_edge - g0, base);
        repeat (20) @(posedge top.scan_clk);
        scan_watch = 0;
        stop_scan_clock();
        scanned = top.scan_edges - base;
      end

      // Back in functional mode the count goes on from the scan_clk edges, and every
      // buffer kept its distance, since each clock lost the same number of edges.
      wait_clocks_low();
      top.scan_mode = 0;
      g0 += top.smp_edges - entry_edge - scanned;
      $display("scan mode: %0d clk_smp cycles, %0d scan_clk edges", top.smp_edges - entry_edge, scanned);
      reset_free_since = top.smp_edges;
      half_edge_known = 0;
      monitor_on = 1;
      wait_cycles(60);
      expect_buffers_clean("after scan mode");
      expect_reg(LOSS_LEVEL, 32'h0001_2345, "LOSS_LEVEL after an hclk write in scan mode");
      read_time(low, high);
    endtask

    //--------------------------------------------------------------------------
    // loss: LOST and AUTO_RESTART
    //--------------------------------------------------------------------------
    task run_loss();
      search_model model;
      search_model again;
      toa_event_t found;
      search_regs_t regs;
      int loss_count = 3;
      int level = 1500;
      int lost = 0;
      int updates = 0;
      longint last_update;
      logic [31:0] value;
      bit ok;
      watchdog_us = 60;
      bring_up();
      configure(16, 4, 2, 2);
      set_thresh({12'h0, 4'(loss_count), 8'h80, 8'h30});
      reg_write(LOSS_LEVEL, level);
      reg_write(IRQ_ENABLE, 32'(1 << IRQ_LOST));
      signal.add(train(16));
      reg_write(CTRL, AUTO_RESTART | TRACK_EN | START);
      finish_search("first search", model, found);
      follow_tracking(model, 4, 1000, 0.0);
      last_update = top.smp_edges;

      // the pulses stop; count the lost symbols from the ports
      quiet_now();
      while (lost < loss_count) begin
        wait_toa(PHASES * 16 + 200, found, ok);
        if (!ok) begin
          miss($sformatf("tracking ended after %0d lost symbols, LOSS_COUNT is %0d", lost, loss_count));
          break;
        end
        updates++;
        if (found.energy < level) lost++;
        else lost = 0;
        if (updates > 12) begin
          miss("the prompt energy never fell below LOSS_LEVEL");
          break;
        end
        if (lost == loss_count - 1) begin
          // the next symbol is lost too; the pulses come back after it
          longint symbol_end = found.cycle + PHASES * 16 + 40;
          segment_t segment = pulse_segment(symbol_end + 4, 16, symbol_end + 77);
          signal.add(segment);
          wait_toa(PHASES * 16 + 60, found, ok);
          if (ok) begin
            if (found.energy >= level) miss("the last lost symbol has prompt energy above LOSS_LEVEL");
          end
          lost = loss_count;
        end
      end
      reg_read(IRQ_STATUS, value);
      if (!value[IRQ_LOST]) miss("LOST is not raised");
      expect_irq_port(1, "with LOST raised and enabled");
      reg_read(STATUS, value);
      expect_equal("STATE after LOST with AUTO_RESTART", value[2:0], STATE_SEARCH);

      // the new search detects again
      wait_toa(PHASES * 16 * 2 + 2000, found, ok);
      if (!ok) begin
        miss("no detection after the restart");
        return;
      end
      check_search("search after LOST", found, 1, again, regs);
      stop_and_check_idle(16);
    endtask

    //--------------------------------------------------------------------------
    // slot4: the shortest slot
    //--------------------------------------------------------------------------
    task run_slot4();
      search_model model;
      toa_event_t found;
      watchdog_us = 60;
      bring_up();
      configure(4, 4, 4, 2);
      set_loop(255, 255);
      signal.add(train(4));
      reg_write(CTRL, TRACK_EN | START);
      finish_search("S = 4 search", model, found);
      tracking_done = 0;
      fork
        follow_tracking(model, 6, 1000, 0.0, 1);
        begin
          compare_profile(model, 4, "S = 4");
          compare_snapshot(model, 0, LANES - 1, "S = 4");
          tracking_done = 1;
        end
      join
      check_track_regs(4);
      $display("tracking: %0d symbols exact, %0d ambiguous, %0d steps, %0d offset carries, latency %0d",
               track_exact, track_ambiguous, track_steps, track_carries, track_latency_max);
      stop_and_check_idle(4);

      // HALF_M1 = 0 is taken as S = 4
      config_value = config_word(4, 4, 1, 1);
      config_value[4:0] = 0;
      reg_write(CONFIG, config_value);
      reg_write(CTRL, START);
      finish_search("search with HALF_M1 = 0", model, found);

      // S = 6: odd S/2, the last readout word carries one hypothesis
      quiet_now();
      configure(6, 4, 2, 3);
      signal.add(train(6));
      reg_write(CTRL, START);
      finish_search("S = 6 search", model, found);
      compare_profile(model, 3, "S = 6");
    endtask

    //--------------------------------------------------------------------------
    // track_wrap: the ends of the time axis, loop saturation, LOST to idle
    //--------------------------------------------------------------------------

    // Ends the tracking that runs alongside once the loop's frequency has
    // reached its limit, or after 200 symbols.
    task watch_frequency(int limit, int slot);
      for (int symbol = 0; symbol < 200; symbol++) begin
        wait_cycles(PHASES * slot);
        if (track_loop != null && track_loop.freq == limit) break;
      end
      if (track_loop == null || track_loop.freq != limit)
        miss($sformatf("the loop frequency did not reach %0d", limit));
      tracking_done = 1;
    endtask

    // A search with its peak placed at (phase, offset), then tracking with the
    // pulse held `distance` samples from the prompt window, so that the loop
    // always sees the same sign and winds up to its limit.
    task wind_up(int phase, int offset, int shift, int distance, int limit, string what);
      search_model model;
      search_regs_t regs;
      toa_event_t found;
      position_t start;
      longint t0;
      bit ok;
      configure(4, 4, 4, shift);
      start_placed_search(TRACK_EN, phase, offset, t0);
      wait_toa(2 * PHASES * 4 * 4 + 2000, found, ok);
      if (!ok) begin
        miss({what, ": no detection"});
        finish_bench();
      end
      start = position_from(found.index, found.shift, 4);
      signal.add(pulse_segment(future_sample(), 4, g0 + t0 + position_samples(start, 4) + distance));
      check_search(what, found, 1, model, regs);
      expect_equal({what, " peak"}, model.peak, 2 * phase + offset);
      if (model.peak == model.indices - 1 && model.right_energy != model.energy[0][0])
        miss("model: the right neighbour of index M - 1 is not index 0");
      if (model.peak == 0 && model.left_energy != model.energy[PHASES - 1][1])
        miss("model: the left neighbour of index 0 is not index M - 1");
      if (model.left_energy == 0 || model.right_energy == 0) miss({what, ": a neighbour has no energy"});

      track_loop = null;
      track_carries = 0;
      track_phase_carries = 0;
      pulse_follows = 1;
      pulse_distance = distance;
      tracking_done = 0;
      fork
        follow_tracking(model, 1, 1000, 0.0, 1);
        watch_frequency(limit, 4);
      join
      pulse_follows = 0;
      check_track_regs(4);
      $display("%s: loop frequency %0d, %0d offset carries, %0d phase carries, latency %0d", what,
               track_loop.freq, track_carries, track_phase_carries, track_latency_max);
      if (track_phase_carries < PHASES)
        miss($sformatf("%s: %0d phase carries, fewer than one turn of the time axis", what, track_phase_carries));
    endtask

    task run_track_wrap();
      toa_event_t found;
      logic [31:0] value;
      int level = 700;
      int updates = 0;
      bit ok;
      watchdog_us = 60;
      bring_up();
      set_loop(255, 255);
      set_thresh(32'h0000_8030);
      reg_write(LOSS_LEVEL, level);
      reg_write(IRQ_ENABLE, 32'(1 << IRQ_LOST));

      // peak at index M - 1, whose right neighbour is index 0; the pulse then
      // stays two samples late, and the first step carries into phase 0
      calibrate("calibration search");
      wind_up(30, 1, 0, 2, 32767, "late pulse");

      // LOSS_COUNT = 0 counts as 1: one lost symbol ends tracking, and
      // without AUTO_RESTART the sequencer goes idle
      quiet_now();
      do begin
        wait_toa(PHASES * 4 + 200, found, ok);
        if (!ok) break;
        updates++;
      end while (found.energy >= level && updates < 4);
      if (!ok || found.energy >= level) miss("no symbol fell below LOSS_LEVEL");
      wait_cycles(3 * PHASES * 4);
      if (toa_events.size() != 0) miss("tracking went on after a lost symbol with LOSS_COUNT = 0");
      reg_read(IRQ_STATUS, value);
      if (!value[IRQ_LOST]) miss("LOST is not raised");
      expect_irq_port(1, "with LOST raised and enabled");
      reg_read(STATUS, value);
      expect_equal("STATE after LOST without AUTO_RESTART", value[2:0], STATE_IDLE);
      clear_irqs();

      // peak at index 0 with shift 7; the pulse stays two samples early, and
      // the first step carries back into phase 30
      wind_up(0, 0, 7, -2, -32768, "early pulse");
      stop_and_check_idle(4);
    endtask




    //--------------------------------------------------------------------------
    // Start
    //--------------------------------------------------------------------------
    task run_adc(int lane, virtual acq_adc_if port);
      adc_drivers[lane] = new(port, signal, lane, period, first_edge, adc_phase[lane]);
      adc_drivers[lane].run();
    endtask

    task watchdog();
      #(1);
      while ($time < watchdog_us * 1_000_000) #(1_000_000);
      miss($sformatf("watchdog: the run did not end within %0d us", watchdog_us));
      finish_bench();
    endtask

    task main();
      real period_ns;
      real scan_period_ns;
      if ($value$plusargs("period_ns=%f", period_ns)) period = longint'(period_ns * 1000.0);
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if ($value$plusargs("scan_period_ns=%f", scan_period_ns)) scan_period = longint'(scan_period_ns * 1000.0);

      // Every distinct ADC phase costs the simulator a time step per cycle, so
      // only the runs that need eight phases get them; the others use two.
      if (test_name != "workload" && test_name != "ebuf")
        for (int lane = 0; lane < LANES; lane++) adc_phase[lane] = (lane < 4) ? 230 : 560;
      for (int j = 0; j < PHASES; j++) chips[j] = preamble_chip(j);
      signal = new();
      signal.add(quiet_segment(1));
      master = new(ahb);
      master.drive_idle();
      ahb.hresetn = 0;
      ahb.hwdata = '0;
      top.scan_mode = 0;
      top.scan_en = 0;
      top.rst_smp_n = 0;
      start_clocks();
      fork
        monitor_results();
        monitor_ahb_reset();
        watchdog();
      join_none
      #(100);
      $display("run %s, clk_smp period %0d ps", test_name, period);
      case (test_name)
        "model": run_model();
        "workload": run_workload();
        "track_late": run_track_late();
        "track_early": run_track_early();
        "short_slot": run_short_slot();
        "snapshot": run_snapshot();
        "reset_smp": run_reset_smp();
        "reset_ahb": run_reset_ahb();
        "ahb": run_ahb();
        "ebuf": run_ebuf();
        "loss": run_loss();
        "slot4": run_slot4();
        "track_wrap": run_track_wrap();
        default: miss({"unknown run ", test_name});
      endcase
      finish_bench();
    endtask

  endclass

endpackage
