diff -ru a/tb/acq_bench_pkg.sv b/tb/acq_bench_pkg.sv
--- a/tb/acq_bench_pkg.sv
+++ b/tb/acq_bench_pkg.sv
@@ -34,6 +34,9 @@
   localparam logic [12:0] READOUT_CYCLES = 13'h185C;
   localparam logic [12:0] SNAPSHOT_BASE = 13'h1000;
 
+  // NOISE_MIN 16, LOSS_COUNT 4, T2 8.0, T1 3.0
+  localparam logic [31:0] THRESH_RESET = 32'h0104_8030;
+
   localparam logic [31:0] START = 32'h001;
   localparam logic [31:0] STOP = 32'h002;
   localparam logic [31:0] SNAP_RELEASE = 32'h004;
@@ -50,6 +53,7 @@
   localparam int STATE_IDLE = 0;
   localparam int STATE_SEARCH = 1;
   localparam int STATE_READOUT = 2;
+  localparam int STATE_DETECT = 3;
   localparam int STATE_TRACK = 5;
 
   class acq_bench;
@@ -220,6 +224,7 @@
       segment.delay = '{default: 0};
       segment.lag = '{default: 0};
       segment.noise = 1;
+      segment.level = 0;
       return segment;
     endfunction
 
@@ -330,6 +335,8 @@
     int          passes = 1;
     bit          irqs_clear = 0;
     bit          passes_known = 0;
+    // NOISE_MIN of the search being checked where it is not THRESH's (-1)
+    int          noise_min_taken = -1;
 
     function search_setup_t setup_now(longint t0);
       search_setup_t setup;
@@ -343,6 +350,7 @@
       setup.t0 = t0;
       setup.t1 = thresh_value[7:0];
       setup.t2 = thresh_value[15:8];
+      setup.noise_min = (noise_min_taken >= 0) ? noise_min_taken : int'(thresh_value[31:20]);
       setup.passes = passes;
       return setup;
     endfunction
@@ -416,7 +424,7 @@
       master.drive_idle();
       ahb.hwdata = '0;
       config_value = 32'h0407_021F;
-      thresh_value = 32'h0004_8030;
+      thresh_value = THRESH_RESET;
       loop_value = 32'h0000_0440;
       align_value = '0;
       g0_known = 0;
@@ -589,6 +597,7 @@
         if (irqs_clear && regs.irq_status[IRQ_DONE]) miss({what, ": DONE is raised with a detection"});
       end else begin
         if (!regs.irq_status[IRQ_DONE]) miss({what, ": DONE is not raised"});
+        if (irqs_clear && regs.irq_status[IRQ_DETECT]) miss({what, ": DETECT is raised without a detection"});
         if (regs.status[4]) miss({what, ": STATUS.DETECTED is set without a detection"});
       end
       irqs_clear = 0;
@@ -864,7 +873,7 @@
       segment.noise = 0;
       signal.add(segment);
       setup = '{slot: 64, window: 4, symbols: 2, shift: 0, chips: chips, align: '0, g0: 0, t0: 1000,
-                t1: 8'h30, t2: 8'h80, passes: 1};
+                t1: 8'h30, t2: 8'h80, noise_min: 16, passes: 1};
       model = new(signal, setup);
       model.run();
       expect_equal("planted peak", model.peak, 5 * 32 + 20);
@@ -908,6 +917,35 @@
       expect_equal("tap 63 wraps to index 10", model.snapshot_word(63, 0),
                    {16'(model.acc_q[0][0][10]), 16'(model.acc_i[0][0][10])});
 
+      // Single-LSB steps of every lane at one sample of a silent input give
+      // E = 16 on 32 hypotheses and a noise of 0, which only the floor rejects
+      segment = quiet_segment(400_000);
+      segment.noise = 0;
+      signal.add(segment);
+      for (int lane = 0; lane < LANES; lane++) signal.add_step(lane, 500_000 + 15 * 64 + 21, 1, -1);
+      setup.t0 = 500_000;
+      setup.t1 = 8'h10;
+      setup.t2 = 8'h10;
+      setup.noise_min = 16;
+      model = new(signal, setup);
+      model.run();
+      expect_equal("quiet input noise", model.noise, 0);
+      expect_equal("quiet input energy sum", model.energy_sum, 512);
+      expect_equal("quiet input peak (1, 9)", model.peak, 32 + 9);
+      expect_equal("quiet input peak energy", model.peak_energy, 16);
+      expect_equal("quiet input right neighbour", model.right_energy, 16);
+      if (model.candidate) miss("quiet input is a candidate at NOISE_MIN 16 and T1 1.0");
+      setup.noise_min = 15;
+      model = new(signal, setup);
+      model.run();
+      if (!model.detected) miss("quiet input is not detected at NOISE_MIN 15 and T1 1.0");
+      setup.noise_min = 0;
+      setup.t1 = 8'h30;
+      setup.t2 = 8'h80;
+      model = new(signal, setup);
+      model.run();
+      if (!model.detected) miss("quiet input is not detected at NOISE_MIN 0");
+
       // carries
       check_step('{phase: 3, offset: 31, shift: 0}, 1, 64, '{phase: 4, offset: 0, shift: 1},
                  "carry into the next phase");
@@ -1112,6 +1150,250 @@
         int o = (addrs[index] % 128) / 4;
         expect_equal($sformatf("S = 32 profile (%0d, %0d)", p, o), values[index], narrow.profile_word(p, o));
       end
+
+      check_noise_floor();
+    endtask
+
+    //--------------------------------------------------------------------------
+    // Detection floor NOISE_MIN: quiet input, thresholds at their boundaries
+    //--------------------------------------------------------------------------
+
+    // no pulses and no noise
+    function void silence_now();
+      segment_t silent = quiet_segment(future_sample());
+      silent.noise = 0;
+      signal.add(silent);
+    endfunction
+
+    // Every lane steps its LSB once in I and once in Q, all at position q of
+    // the search that starts at t0. The two windows that hold q then give
+    // |I| + |Q| = 2 in every lane, so the 32 hypotheses with a non-zero chip
+    // there reach E = 16, the most that a quiet input allows.
+    function void add_quiet_steps(longint t0, int position, string what);
+      search_setup_t setup = setup_now(t0);
+      for (int lane = 0; lane < LANES; lane++) begin
+        longint g = g0 + t0 + position - setup.shift - setup.align[lane];
+        if (g < future_sample()) miss($sformatf("%s: step of lane %0d placed after its sample", what, lane));
+        signal.add_step(lane, g, lane[0] ? -1 : 1, lane[1] ? -1 : 1);
+      end
+    endfunction
+
+    task start_quiet_search(int position, string what, output longint t0);
+      logic [31:0] value;
+      reg_write(CTRL, START);
+      reg_read(SEARCH_T0, value);
+      t0 = value;
+      add_quiet_steps(t0, position, what);
+    endtask
+
+    // One search at a THRESH value, on the quiet input or on the running signal
+    task floor_search(logic [31:0] thresh, bit quiet, int position, bit detection, string what,
+                      output search_model model);
+      toa_event_t found;
+      longint t0;
+      set_thresh(thresh);
+      clear_irqs();
+      if (quiet) start_quiet_search(position, what, t0);
+      else reg_write(CTRL, START);
+      finish_search(what, model, found, detection);
+      $display("%s: NOISE %0d, NOISE_MIN %0d, thr1 %0d, thr2 %0d, E %0d, E sum of three %0d, %s", what,
+               model.noise, thresh[31:20], model.threshold1, model.threshold2, model.peak_energy,
+               model.left_energy + model.peak_energy + model.right_energy, outcome(model.detected));
+    endtask
+
+    function string outcome(bit detected);
+      if (detected) return "detected";
+      return "no detection";
+    endfunction
+
+    // smallest floor n at which (t * n) >> 4 reaches energy
+    function int floor_reaching(longint energy, int t);
+      return int'((16 * energy + t - 1) / t);
+    endfunction
+
+    function logic [31:0] thresh_word(int noise_min, int t1, int t2);
+      return {12'(noise_min), 4'h4, 8'(t2), 8'(t1)};
+    endfunction
+
+    task check_noise_floor();
+      search_model model;
+      search_model reference;
+      toa_event_t found;
+      segment_t segment;
+      longint t0;
+      longint energy;
+      longint three;
+      int quiet_position;
+      int floor1;
+      int floor2;
+      int t2;
+
+      // Quiet input at the reset THRESH. NOISE stays 0, so release 1.0's
+      // thresholds were 0 and it detected a hypothesis of E = 16.
+      quiet_position = 15 * 64 + 2 * 10 + 1;
+      expect_reg(THRESH, THRESH_RESET, "THRESH after reset");
+      configure(64, 4, 1, 2);
+      silence_now();
+      clear_irqs();
+      start_quiet_search(quiet_position, "quiet input", t0);
+      finish_search("quiet input at the reset THRESH", model, found, 0);
+      $display("quiet input at the reset THRESH: NOISE %0d, thr1 %0d, thr2 %0d, E %0d, no detection", model.noise,
+               model.threshold1, model.threshold2, model.peak_energy);
+      expect_reg(NOISE, 32'h0, "NOISE after the quiet input");
+      if (model.noise != 0 || model.peak_energy != 16)
+        miss($sformatf("model: the quiet input gives NOISE %0d and E %0d, not 0 and 16", model.noise,
+                       model.peak_energy));
+
+      // NOISE_MIN = 0 is release 1.0's rule, and the same input is detected
+      floor_search(thresh_word(0, 8'h30, 8'h80), 1, quiet_position, 1, "quiet input with NOISE_MIN 0", model);
+
+      // E = 16 against thr1 = NOISE_MIN at T1 = 1.0, then the neighbour sum of
+      // 32 against thr2 = floor(35 n / 16), which is 30 at 14 and 32 at 15
+      quiet_position = 15 * 16 + 2 * 3 + 1;
+      configure(16, 4, 1, 2);
+      floor_search(thresh_word(15, 8'h10, 8'h10), 1, quiet_position, 1, "quiet input, thr1 15", model);
+      floor_search(thresh_word(16, 8'h10, 8'h10), 1, quiet_position, 0, "quiet input, thr1 16", model);
+      floor_search(thresh_word(14, 8'h10, 8'h23), 1, quiet_position, 1, "quiet input, thr2 30", model);
+      floor_search(thresh_word(15, 8'h10, 8'h23), 1, quiet_position, 0, "quiet input, thr2 32", model);
+
+      // At S = 4 and N = 8 the same steps give a noise of 8, above a NOISE_MIN
+      // of 7. E = 16 is then a candidate at T1 = 1.875 (thr1 15) and not at
+      // T1 = 2.0 (thr1 16), which a floor of 7 would have let through.
+      quiet_position = (31 * 4 + 15) * 4 + 1;
+      configure(4, 4, 8, 2);
+      floor_search(thresh_word(7, 8'h1E, 8'h10), 1, quiet_position, 1, "quiet input at S = 4, T1 1.875", model);
+      floor_search(thresh_word(7, 8'h20, 8'h10), 1, quiet_position, 0, "quiet input at S = 4, T1 2.0", model);
+      if (model.noise != 8) miss($sformatf("model: the quiet input at S = 4 gives NOISE %0d, not 8", model.noise));
+
+      // An ADC held at +7 in I and Q gives every hypothesis E = 8 * 2 * 7 * 4 * 4 * 32 =
+      // 57,344 at N = 32 (the code's chips sum to 4), and a noise just as high, beyond
+      // the 12 bits of NOISE_MIN. At T1 = 1.0 thr1 equals E, and at 0.9375 it is below.
+      configure(4, 4, 32, 2);
+      segment = quiet_segment(future_sample());
+      segment.noise = 0;
+      segment.level = 7;
+      signal.add(segment);
+      floor_search(thresh_word(16, 8'h0F, 8'h10), 0, 0, 1, "held ADC, T1 0.9375", model);
+      floor_search(thresh_word(16, 8'h10, 8'h10), 0, 0, 0, "held ADC, T1 1.0", model);
+      if (model.noise != 57344) miss($sformatf("model: the held ADC gives NOISE %0d, not 57344", model.noise));
+      silence_now();
+
+      // A steady noise-free train gives the same peak in every search. A first
+      // search gives E and the sum of three, and the floors that put thr1 just
+      // below and at E, then thr2 just below and at the sum, follow from them.
+      // They reach the upper bits of NOISE_MIN. T1 is 0.25 in the thr2 pair,
+      // so thr1 stays far below E there.
+      configure(8, 4, 1, 2);
+      segment = train(8);
+      segment.noise = 0;
+      signal.add(segment);
+      floor_search(THRESH_RESET, 0, 0, 1, "noise-free train", reference);
+      energy = reference.peak_energy;
+      three = reference.left_energy + reference.peak_energy + reference.right_energy;
+      floor1 = floor_reaching(energy, 8'h13);
+      t2 = 8'h10;
+      while (floor_reaching(three, t2) > 4095) t2++;
+      floor2 = floor_reaching(three, t2);
+      if (floor1 - 1 <= reference.noise || floor1 > 4095 || floor2 - 1 <= reference.noise
+          || (4 * (floor2 - 1)) >> 4 >= energy)
+        miss($sformatf("train of E %0d and sum %0d gives floors %0d and %0d outside NOISE %0d to 4095",
+                       energy, three, floor1, floor2, reference.noise));
+      floor_search(thresh_word(floor1 - 1, 8'h13, 8'h13), 0, 0, 1, "train, thr1 below E", model);
+      floor_search(thresh_word(floor1, 8'h13, 8'h13), 0, 0, 0, "train, thr1 at E", model);
+      floor_search(thresh_word(floor2 - 1, 8'h04, t2), 0, 0, 1, "train, thr2 below the sum", model);
+      floor_search(thresh_word(floor2, 8'h04, t2), 0, 0, 0, "train, thr2 at the sum", model);
+      if (model.peak_energy != energy) miss("the train's peak energy changed between searches");
+      set_thresh(THRESH_RESET);
+      quiet_now();
+    endtask
+
+    // NOISE_MIN written during a search, during its readout, around the start
+    // of its detection and after. Two STATUS reads around the write show on
+    // which side of the change from readout to detect it was applied, because
+    // every access is made in turn on the clk_half side. The first read is
+    // issued at these clk_smp cycles from the end of the readout. The design
+    // changes to detect about 20 cycles after that end and stays there for
+    // about 80 more, so the list covers the search, the readout, the change
+    // and the detection itself.
+    int write_leads[10] = '{-450, -150, -40, -25, -10, 12, 25, 40, 60, 110};
+
+    task check_noise_min_update();
+      int quiet_position = 15 * 16 + 2 * 3 + 1;
+      int counted = 0;
+      int in_readout = 0;
+      int later = 0;
+      int in_detect = 0;
+      int straddled = 0;
+      search_model model;
+      toa_event_t found;
+      longint t0;
+      configure(16, 4, 1, 2);
+      silence_now();
+      foreach (write_leads[step]) begin
+        search_regs_t regs;
+        ahb_xfer xfers[$];
+        logic [31:0] value;
+        longint readout_end;
+        longint deadline;
+        int state_before;
+        int state_after;
+        bit detection;
+        bit ok;
+        string what = $sformatf("NOISE_MIN write %0d", step);
+        set_thresh(thresh_word(16, 8'h10, 8'h10));
+        clear_irqs();
+        start_quiet_search(quiet_position, what, t0);
+        readout_end = g0 + t0 + PHASES * 16 + 2 * (15 * 8 + 4);
+        while (top.smp_edges < readout_end + write_leads[step]) @(posedge top.clk_smp);
+        xfers.push_back(xfer(STATUS));
+        xfers.push_back(xfer(THRESH, 1, thresh_word(15, 8'h10, 8'h10)));
+        xfers.push_back(xfer(STATUS));
+        transfer(xfers);
+        thresh_value = thresh_word(15, 8'h10, 8'h10);
+        state_before = xfers[0].rdata[2:0];
+        state_after = xfers[2].rdata[2:0];
+
+        // the outcome: DONE, or DETECT with its toa_valid
+        value = '0;
+        deadline = top.smp_edges + 2000;
+        while (!value[IRQ_DONE] && !value[IRQ_DETECT] && top.smp_edges < deadline) reg_read(IRQ_STATUS, value);
+        if (!value[IRQ_DONE] && !value[IRQ_DETECT]) miss({what, ": neither DONE nor DETECT"});
+        detection = value[IRQ_DETECT];
+        if (detection) begin
+          wait_toa(100, found, ok);
+          if (!ok) miss({what, ": DETECT without toa_valid"});
+        end else if (toa_events.size() != 0) begin
+          miss({what, ": toa_valid without DETECT"});
+          toa_events.delete();
+        end
+
+        if (state_after == STATE_SEARCH || state_after == STATE_READOUT) begin
+          noise_min_taken = 15;
+          counted++;
+          if (state_before == STATE_READOUT) in_readout++;
+        end else if (state_before != STATE_SEARCH && state_before != STATE_READOUT) begin
+          noise_min_taken = 16;
+          later++;
+          if (state_before == STATE_DETECT && state_after == STATE_DETECT) in_detect++;
+        end else begin
+          noise_min_taken = detection ? 15 : 16;
+          straddled++;
+        end
+        $display("%s: STATE %0d, write, STATE %0d, accepted %0d and %0d cycles from the readout's end, %s",
+                 what, state_before, state_after, cycle_at(xfers[1].accepted_at) - readout_end,
+                 cycle_at(xfers[1].done_at) - readout_end, outcome(detection));
+        check_search(what, found, detection, model, regs);
+        noise_min_taken = -1;
+      end
+      $display("NOISE_MIN writes: %0d counted (%0d during the readout), %0d after the detection started (%0d within it), %0d across the start",
+               counted, in_readout, later, in_detect, straddled);
+      if (in_readout == 0 || later == 0) miss("the NOISE_MIN writes did not fall both in the readout and after it");
+
+      // the late writes count from the next search
+      clear_irqs();
+      start_quiet_search(quiet_position, "search after the late write", t0);
+      finish_search("search after the late write", model, found, 1);
+      set_thresh(THRESH_RESET);
     endtask
 
     //--------------------------------------------------------------------------
@@ -1223,7 +1505,7 @@
       expect_equal("CONFIG", values[2], 32'h0407_021F);
       expect_equal("CODE0", values[3], 0);
       expect_equal("CODE1", values[4], 0);
-      expect_equal("THRESH", values[5], 32'h0004_8030);
+      expect_equal("THRESH", values[5], THRESH_RESET);
       expect_equal("LOOP", values[6], loop_expected);
       expect_equal("LOSS_LEVEL", values[7], 0);
       expect_equal("ALIGN", values[8], 0);
@@ -1250,7 +1532,7 @@
 
     task reset_settings();
       config_value = 32'h0407_021F;
-      thresh_value = 32'h0004_8030;
+      thresh_value = THRESH_RESET;
       loop_value = 32'h0000_0440;
       align_value = '0;
       g0_known = 0;
@@ -1266,7 +1548,7 @@
       watchdog_us = 60;
       bring_up();
       configure(64, 4, 2, 1);
-      set_thresh(32'h0003_6028);
+      set_thresh(32'hA5A3_6028);
       set_loop(8'h33, 8'h11);
       reg_write(LOSS_LEVEL, 32'h1234);
       reg_write(IRQ_ENABLE, 32'h3F);
@@ -1306,7 +1588,7 @@
         if (first[index].bad_response) miss("the ERROR response does not take two cycles");
       $display("first access after rst_smp_n: write %s, read %s", first[0].error ? "ERROR" : "OKAY",
                first[1].error ? "ERROR" : "OKAY");
-      if (!first[1].error) expect_equal("THRESH read at release", first[1].rdata, 32'h0004_8030);
+      if (!first[1].error) expect_equal("THRESH read at release", first[1].rdata, THRESH_RESET);
       loop_expected = first[0].error ? 32'h0000_0440 : 32'h0000_2211;
       wait_cycles(100);
       reset_settings();
@@ -1473,7 +1755,7 @@
       check_rw(CONFIG, 32'h071F_031F, 32'h0516_0215, "CONFIG");
       check_rw(CODE0, 32'hFFFF_FFFF, 32'h5A3C_96E1, "CODE0");
       check_rw(CODE1, 32'h3FFF_FFFF, 32'hA5C3_691E, "CODE1");
-      check_rw(THRESH, 32'h000F_FFFF, 32'h1234_5678, "THRESH");
+      check_rw(THRESH, 32'hFFFF_FFFF, 32'h1234_5678, "THRESH");
       check_rw(LOOP, 32'h0000_FFFF, 32'h8765_4321, "LOOP");
       check_rw(LOSS_LEVEL, 32'h000F_FFFF, 32'hC3A5_F00F, "LOSS_LEVEL");
       check_rw(ALIGN, 32'h0000_00FF, 32'hFFFF_FF5A, "ALIGN");
@@ -1506,7 +1788,7 @@
       expect_error(THRESH + 13'd2, 1, 32'hFFFF_FFFF);
       expect_error(LOOP + 13'd3, 1, 32'hFFFF_FFFF);
       expect_error(13'h0004, 0, 0, HSIZE_HALF);
-      expect_reg(THRESH, 32'h0004_8030, "THRESH after refused writes");
+      expect_reg(THRESH, THRESH_RESET, "THRESH after refused writes");
       expect_reg(LOOP, 32'h0000_0440, "LOOP after refused writes");
       expect_error(13'h1860, 0);
       expect_error(13'h1860, 1, 32'h1);
@@ -1532,7 +1814,7 @@
                          xfers[index].waits, xfers[index].error));
       end
       expect_equal("ID after IDLE and BUSY", xfers[3].rdata, 32'h5441_4351);
-      expect_reg(THRESH, 32'h0004_8030, "THRESH after IDLE and BUSY writes");
+      expect_reg(THRESH, THRESH_RESET, "THRESH after IDLE and BUSY writes");
       wait_cycles(50);
       expect_reg(STATUS, STATE_IDLE, "STATE after an unselected START", 32'h7);
 
@@ -1551,7 +1833,7 @@
       expect_equal("pipelined THRESH", xfers[2].rdata, 32'h0002_4010);
       expect_equal("pipelined LOOP", xfers[4].rdata, 32'h0000_0810);
       expect_equal("pipelined ID again", xfers[5].rdata, 32'h5441_4351);
-      set_thresh(32'h0004_8030);
+      set_thresh(THRESH_RESET);
       set_loop(8'h40, 8'h04);
 
       // START and STOP together: STOP wins
@@ -1614,7 +1896,10 @@
       set_thresh(32'h0004_FFFF);
       clear_irqs();
       finish_search("search with thresholds raised during it", model, found, 0);
-      set_thresh(32'h0004_8030);
+      set_thresh(THRESH_RESET);
+      quiet_now();
+
+      check_noise_min_update();
       quiet_now();
 
       // a profile read during the readout waits for the detection, and a
diff -ru a/tb/acq_model_pkg.sv b/tb/acq_model_pkg.sv
--- a/tb/acq_model_pkg.sv
+++ b/tb/acq_model_pkg.sv
@@ -111,6 +111,7 @@
     int     delay[LANES];
     int     lag[LANES];
     int     noise;
+    int     level;
   } segment_t;
 
   class acq_signal;
@@ -121,13 +122,15 @@
     int lane_count = LANES;
     byte cache_i[];
     byte cache_q[];
+    int step_i[longint];
+    int step_q[longint];
 
     function new();
       segment_t quiet;
       for (int j = 0; j < PHASES; j++) chips[j] = preamble_chip(j);
       quiet = '{g_start: -(longint'(1) << 40), slot: 0, origin: 0, rate: 0, width: 4,
                 amp_i: '{default: 0}, amp_q: '{default: 0}, delay: '{default: 0},
-                lag: '{default: 0}, noise: 0};
+                lag: '{default: 0}, noise: 0, level: 0};
       segments.push_back(quiet);
     endfunction
 
@@ -139,6 +142,14 @@
       cache_high = cache_low;
     endfunction
 
+    // A single sample of one lane, added on top of the segments. Keyed by the
+    // bench's sample index, so the lane's lag does not move it.
+    function void add_step(int lane, longint g, int value_i, int value_q);
+      step_i[g * LANES + lane] = value_i;
+      step_q[g * LANES + lane] = value_q;
+      cache_high = cache_low;
+    endfunction
+
     function segment_t at(longint g);
       for (int index = segments.size() - 1; index >= 0; index--)
         if (segments[index].g_start <= g) return segments[index];
@@ -175,8 +186,12 @@
           end
         end
       end
-      value_i = saturate4(pulse_i + noise_value(lane, t, 0, segment.noise));
-      value_q = saturate4(pulse_q + noise_value(lane, t, 1, segment.noise));
+      if (step_i.num() != 0 && step_i.exists(g * LANES + lane)) begin
+        pulse_i += step_i[g * LANES + lane];
+        pulse_q += step_q[g * LANES + lane];
+      end
+      value_i = saturate4(pulse_i + segment.level + noise_value(lane, t, 0, segment.noise));
+      value_q = saturate4(pulse_q + segment.level + noise_value(lane, t, 1, segment.noise));
     endfunction
 
     function logic [7:0] adc_word(int lane, longint g);
@@ -239,6 +254,7 @@
     longint t0;
     int     t1;
     int     t2;
+    int     noise_min;
     int     passes;
   } search_setup_t;
 
@@ -275,6 +291,7 @@
     longint energy[PHASES][MAX_OFFSETS];
     longint energy_sum;
     longint noise;
+    longint noise_floor;
     longint threshold1;
     longint threshold2;
     int peak;
@@ -400,8 +417,9 @@
       energy_sum = longint'(32'(total));
       peak = best;
       noise = energy_sum / indices;
-      threshold1 = (setup.t1 * noise) >> 4;
-      threshold2 = (setup.t2 * noise) >> 4;
+      noise_floor = (noise > setup.noise_min) ? noise : setup.noise_min;
+      threshold1 = (setup.t1 * noise_floor) >> 4;
+      threshold2 = (setup.t2 * noise_floor) >> 4;
       peak_energy = energy_at(peak);
       left_energy = energy_at(peak - 1);
       right_energy = energy_at(peak + 1);
