`timescale 1ps/100fs

// Smoke bench of acq_lane against a small inline model
module lane_tb;
  import acq_pkg::*;

  localparam real PERIOD = 833.0;
  localparam int ADC_EDGES = 60000;

  logic        clk_smp = 1'b0;
  logic        clk_adc = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        half_phase = 1'b0;
  logic [7:0]  adc_data = '0;
  logic [1:0]  ctl_mode = '0;
  logic        ctl_start = 1'b0;
  logic [4:0]  ctl_half_m1 = '0;
  logic [1:0]  ctl_window_m2 = '0;
  logic [4:0]  ctl_symbols_m1 = '0;
  logic [61:0] ctl_code = '0;
  logic        ctl_align = 1'b0;
  logic [2:0]  ctl_shift = '0;
  logic [4:0]  ctl_track_phase = '0;
  logic [4:0]  ctl_track_offset = '0;
  logic        ctl_tap_valid = 1'b0;
  logic [4:0]  ctl_tap_phase = '0;
  logic [4:0]  ctl_tap_offset = '0;
  logic        ctl_err_clear = 1'b0;
  logic [95:0] str_data;
  logic        str_valid;
  logic        trk_valid;
  logic [15:0] trk_early;
  logic [15:0] trk_late;
  logic [15:0] trk_prompt_i;
  logic [15:0] trk_prompt_q;
  logic        sts_ebuf_run;
  logic        sts_ebuf_error;
  logic [7:0]  scan_out;

  acq_lane dut (
    .clk_smp          (clk_smp),
    .clk_adc          (clk_adc),
    .adc_data         (adc_data),
    .scan_clk         (scan_clk),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .rst_smp_n        (rst_smp_n),
    .half_phase       (half_phase),
    .ctl_mode         (ctl_mode),
    .ctl_start        (ctl_start),
    .ctl_half_m1      (ctl_half_m1),
    .ctl_window_m2    (ctl_window_m2),
    .ctl_symbols_m1   (ctl_symbols_m1),
    .ctl_code         (ctl_code),
    .ctl_align        (ctl_align),
    .ctl_shift        (ctl_shift),
    .ctl_track_phase  (ctl_track_phase),
    .ctl_track_offset (ctl_track_offset),
    .ctl_tap_valid    (ctl_tap_valid),
    .ctl_tap_phase    (ctl_tap_phase),
    .ctl_tap_offset   (ctl_tap_offset),
    .ctl_err_clear    (ctl_err_clear),
    .str_data         (str_data),
    .str_valid        (str_valid),
    .trk_valid        (trk_valid),
    .trk_early        (trk_early),
    .trk_late         (trk_late),
    .trk_prompt_i     (trk_prompt_i),
    .trk_prompt_q     (trk_prompt_q),
    .sts_ebuf_run     (sts_ebuf_run),
    .sts_ebuf_error   (sts_ebuf_error)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $error("%s", message);
  endtask

  // Clocks. Each ADC edge comes adc_phase after a clk_smp rising edge. It can
  // move by a random picosecond either way, be left out, or be followed by an
  // extra edge in the low half of its period.
  real adc_phase = 300.0;
  bit  adc_jitter = 0;
  int  drop_edges = 0;
  int  extra_edges = 0;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk_smp = ~clk_smp;
    end
  end

  // clk_smp rises at PERIOD / 2 + n * PERIOD. A period is skipped where a new
  // phase would put the edge in the past.
  longint period_index = 1;
  real    rise_time;

  initial begin
    forever begin
      rise_time = PERIOD / 2.0 + real'(period_index) * PERIOD + adc_phase;
      if (adc_jitter) begin
        rise_time += ($urandom_range(1) == 1) ? 1.0 : -1.0;
      end
      period_index++;
      if (rise_time >= $realtime + 1.0) begin
        #(rise_time - $realtime);
        if (drop_edges > 0) begin
          drop_edges--;
        end else begin
          clk_adc = 1'b1;
        end
        #(PERIOD / 2.0);
        clk_adc = 1'b0;
        if (extra_edges > 0) begin
          extra_edges--;
          #(PERIOD / 8.0);
          clk_adc = 1'b1;
          #(PERIOD / 8.0);
          clk_adc = 1'b0;
        end
      end
    end
  end

  // Random resolution of the rising-edge synchronizer. With adc_phase at 0 the
  // ADC edge falls on the clk_smp edge, where the simulator always takes the
  // old pointer. Moving the ADC edge by a picosecond instead would also put the
  // entry write ahead of the read at that edge, which in silicon the write's
  // clock-to-output delay prevents, so the first stage is made to take the new
  // pointer at random instead.
  bit rise_random = 0;

  always @(posedge clk_smp) begin
    if (rise_random && $urandom_range(1) == 1) begin
      #0.1;
      force dut.u_ebuf.u_pointer_sync.stage1 = dut.u_ebuf.write_gray;
      #0.1;
      release dut.u_ebuf.u_pointer_sync.stage1;
    end
  end

  // ADC samples, one table entry per ADC edge since the start. Sample 0 is
  // the one of the first edge at which the write side is out of reset.
  logic [7:0] adc_table [ADC_EDGES];
  real        adc_time [ADC_EDGES];
  int         adc_edges = 0;
  int         first_adc_edge = -1;

  always @(posedge clk_adc) begin
    if (dut.rst_adc_n !== 1'b1) begin
      first_adc_edge = -1;
    end else if (first_adc_edge < 0) begin
      first_adc_edge = adc_edges;
    end
    adc_time[adc_edges] = $realtime;
    adc_edges++;
  end

  always @(negedge clk_adc) begin
    adc_data <= adc_table[adc_edges];
  end

  // Time base. TIME is 0 in the cycle in which sample 0 is in the shifter input
  // register, and that starts at the edge at which sts_ebuf_run rises. That
  // edge must be the fourth clk_smp edge after sample 0's ADC edge, or the
  // third or fourth where the two edges coincide.
  bit  time_known = 0;
  int  cycle_time = 0;
  int  odd_parity = 0;
  int  half_edges = 0;
  real previous_edge = 0.0;

  always @(posedge clk_smp) begin
    real lag;
    bit  coincident;
    half_phase <= ~half_phase;
    if (!half_phase) begin
      half_edges <= half_edges + 1;
      odd_parity <= cycle_time % 2;
    end
    if (!rst_smp_n) begin
      time_known <= 1'b0;
    end else if (!time_known && sts_ebuf_run) begin
      time_known <= 1'b1;
      cycle_time <= 1;
      if (first_adc_edge < 0) begin
        fail("the buffer started before any ADC edge out of reset");
      end else begin
        lag = previous_edge - adc_time[first_adc_edge];
        coincident = adc_phase == 0.0;
        if (coincident ? (lag < 3.0 * PERIOD - 0.01 || lag > 4.0 * PERIOD + 0.01)
                       : (lag <= 3.0 * PERIOD || lag >= 4.0 * PERIOD)) begin
          fail($sformatf("sample 0 entered the shifter %.1f ps after its ADC edge", lag));
        end
      end
    end else if (time_known) begin
      cycle_time <= cycle_time + 1;
    end
    previous_edge = $realtime;
  end

  // Sample k in the shifter input register in the cycle of TIME k, until a
  // buffer restart moves the time base
  bit data_check = 1;

  always @(posedge clk_smp) begin
    if (rst_smp_n && time_known && data_check) begin
      if (dut.u_shift.delay[0] !== adc_table[first_adc_edge + cycle_time]) begin
        fail($sformatf("TIME %0d: shifter input %h, expected sample %0d = %h", cycle_time,
            dut.u_shift.delay[0], cycle_time, adc_table[first_adc_edge + cycle_time]));
        data_check = 0;
      end
    end
  end

  // Waits for the middle of the next even cycle. Control inputs change there,
  // which the lane sees as a launch at the clk_half edge that began the cycle,
  // and cycle_time is then the even cycle's TIME.
  task automatic next_half();
    @(negedge clk_smp);
    while (!half_phase) begin
      @(negedge clk_smp);
    end
  endtask

  // Stream and tracking captures, as the top takes them at clk_half edges
  typedef struct {
    logic [95:0] data;
    int          edge_index;
  } stream_word_t;

  typedef struct {
    logic [15:0] early;
    logic [15:0] late;
    logic [15:0] prompt_i;
    logic [15:0] prompt_q;
    int          load_time;
  } track_result_t;

  stream_word_t  stream_words [$];
  track_result_t track_results [$];
  bit            track_before = 0;
  int            track_load_time = 0;

  always @(posedge clk_smp) begin
    if (!half_phase && str_valid) begin
      stream_words.push_back('{str_data, half_edges});
    end
    if (trk_valid && !track_before) begin
      track_load_time = cycle_time - 1;
    end
    if (!half_phase && trk_valid) begin
      track_results.push_back('{trk_early, trk_late, trk_prompt_i, trk_prompt_q, track_load_time});
    end
    track_before = trk_valid;
  end

  // Model
  int          slot;
  int          window;
  int          symbols;
  int          search_shift;
  int          search_t0;
  logic [61:0] code;

  // Tracked position before and after the one change of a tracking run, and
  // the TIME from which the new one is in use
  typedef struct {
    int shift;
    int offset;
    int phase;
  } position_t;

  position_t position_before;
  position_t position_after;
  int        position_change = 1 << 30;

  function automatic int sample_value(int k, bit upper);
    logic [7:0] value;
    if (k < 0) begin
      return 0;
    end
    value = adc_table[first_adc_edge + k];
    return upper ? int'($signed(value[7:4])) : int'($signed(value[3:0]));
  endfunction

  // Window that starts at position q of the stream shifted by shift
  function automatic int window_sum(int q, int shift, bit upper);
    int total = 0;
    for (int j = 0; j < window; j++) begin
      total += sample_value(search_t0 + q + j - shift, upper);
    end
    return total;
  endfunction

  function automatic int chip(int index);
    logic [1:0] bits = code[2 * (((index % 31) + 31) % 31) +: 2];
    if (bits == 2'b01) begin
      return 1;
    end
    if (bits == 2'b11) begin
      return -1;
    end
    return 0;
  endfunction

  function automatic int correlation(int phase, int offset, bit upper);
    int first_symbol = 0;
    int total = 0;
    if (LANE_PASSES == 2 && phase >= 16) begin
      first_symbol = symbols;
    end
    for (int n = first_symbol; n < first_symbol + symbols; n++) begin
      for (int c = 0; c < 31; c++) begin
        total += chip(c - phase) * window_sum((31 * n + c) * slot + 2 * offset, search_shift, upper);
      end
    end
    return total;
  endfunction

  function automatic logic [15:0] magnitude(int value_i, int value_q);
    int total = (value_i < 0 ? -value_i : value_i) + (value_q < 0 ? -value_q : value_q);
    return (total > 65535) ? 16'hFFFF : 16'(total);
  endfunction

  function automatic logic [47:0] hypothesis(int phase, int offset);
    int value_i = correlation(phase, offset, 1'b1);
    int value_q = correlation(phase, offset, 1'b0);
    return {magnitude(value_i, value_q), 16'(value_q), 16'(value_i)};
  endfunction

  // Search
  task automatic run_search(int new_slot, int new_window, int new_symbols, int shift);
    slot = new_slot;
    window = new_window;
    symbols = new_symbols;
    search_shift = shift;
    position_change = 1 << 30;
    for (int j = 0; j < 31; j++) begin
      code[2*j +: 2] = 2'($urandom_range(3));
    end
    next_half();
    ctl_mode <= MODE_SEARCH;
    ctl_start <= 1'b1;
    ctl_half_m1 <= 5'(slot / 2 - 1);
    ctl_window_m2 <= 2'(window - 2);
    ctl_symbols_m1 <= 5'(symbols - 1);
    ctl_code <= code;
    ctl_shift <= 3'(shift);
    search_t0 = cycle_time + 1;
    next_half();
    ctl_start <= 1'b0;
    ctl_mode <= MODE_IDLE;
    repeat (LANE_PASSES * symbols * 31 * slot + 20) begin
      @(posedge clk_smp);
    end
    $display("search S=%0d L=%0d N=%0d d=%0d T0=%0d", slot, window, symbols, shift, search_t0);
  endtask

  // Readout
  task automatic check_word(stream_word_t word, int edge_index, logic [47:0] expected_a, logic [47:0] expected_b, string what);
    if (word.edge_index != edge_index) begin
      fail($sformatf("%s: word taken at clk_half edge %0d, expected %0d", what, word.edge_index, edge_index));
    end
    if (word.data[47:0] !== expected_a || word.data[95:48] !== expected_b) begin
      fail($sformatf("%s: got %h, expected %h", what, word.data, {expected_b, expected_a}));
    end
  endtask

  task automatic run_readout();
    int           start_edge;
    int           words;
    int           index;
    stream_word_t word;
    stream_words.delete();
    next_half();
    ctl_mode <= MODE_READOUT;
    ctl_start <= 1'b1;
    start_edge = half_edges - 1;
    next_half();
    ctl_start <= 1'b0;
    ctl_mode <= MODE_IDLE;
    words = 15 * slot / 2 + (slot + 3) / 4;
    repeat (words + 8) begin
      next_half();
    end
    if (stream_words.size() != words) begin
      fail($sformatf("readout gave %0d words, expected %0d", stream_words.size(), words));
      return;
    end
    index = 0;
    for (int pair = 0; pair < 15; pair++) begin
      for (int offset = 0; offset < slot / 2; offset++) begin
        word = stream_words[index];
        check_word(word, start_edge + 4 + index, hypothesis(2 * pair, offset), hypothesis(2 * pair + 1, offset),
            $sformatf("readout word %0d", index));
        index++;
      end
    end
    for (int offset = 0; offset < slot / 2; offset += 2) begin
      word = stream_words[index];
      check_word(word, start_edge + 4 + index, hypothesis(30, offset),
          (offset + 1 < slot / 2) ? hypothesis(30, offset + 1) : 48'd0, $sformatf("readout word %0d", index));
      index++;
    end
    $display("readout of %0d words checked", words);
  endtask

  // Taps, one a clk_half cycle
  task automatic run_taps();
    int phases [8] = '{0, 1, 17, 30, 31, 5, 29, 16};
    int offsets [8] = '{0, 3, 2, 1, 0, 31, 0, 3};
    int start_edge;
    stream_words.delete();
    next_half();
    start_edge = half_edges - 1;
    for (int tap = 0; tap < 8; tap++) begin
      ctl_tap_valid <= 1'b1;
      ctl_tap_phase <= 5'(phases[tap]);
      ctl_tap_offset <= 5'(offsets[tap] % (slot / 2 + 1));
      offsets[tap] = offsets[tap] % (slot / 2 + 1);
      next_half();
    end
    ctl_tap_valid <= 1'b0;
    repeat (8) begin
      next_half();
    end
    if (stream_words.size() != 8) begin
      fail($sformatf("taps gave %0d words, expected 8", stream_words.size()));
      return;
    end
    for (int tap = 0; tap < 8; tap++) begin
      logic [47:0] expected;
      expected = (phases[tap] > 30 || offsets[tap] >= slot / 2) ? 48'd0 : hypothesis(phases[tap], offsets[tap]);
      check_word(stream_words[tap], start_edge + 4 + tap, expected, 48'd0,
          $sformatf("tap (%0d, %0d)", phases[tap], offsets[tap]));
    end
    $display("8 taps checked");
  endtask

  // Tracking window of one kind (0 early, 1 prompt, 2 late) in slot c of a grid
  // symbol: its first position, and the position that it takes, which is the
  // one in use when its first sample leaves the shifter. A window whose new
  // start has passed when the change comes begins at the change.
  function automatic int track_first(int symbol, int c, int kind, output position_t used);
    int slot_start = (31 * symbol + c) * slot;
    int begin_before = slot_start + 2 * position_before.offset + kind - 1;
    int begin_after = slot_start + 2 * position_after.offset + kind - 1;
    int change = position_change - search_t0;
    if (begin_before < change) begin
      used = position_before;
      return begin_before;
    end
    used = position_after;
    return (begin_after < change) ? change : begin_after;
  endfunction

  // Tracking, two symbols from (phase, offset), with a new position sent after
  // the first result. With middle set, the new position comes into use after
  // the first sample of a tracking window and no later than its last, so a
  // lane that took the position at the window's last sample would sum it with
  // the new shift.
  task automatic run_track(int phase, int offset, int new_shift, int new_offset, int new_phase, bit middle);
    int        track_time;
    int        first_symbol;
    int        change;
    int        first_end;
    position_t used;

    // The first twelve slots get chips of alternating sign, so that the window
    // chosen below counts in the sums, and a phase step of one flips its chip.
    for (int c = 0; c < 12; c++) begin
      code[2 * ((c - phase + 31) % 31) +: 2] = (c % 2 == 0) ? 2'b01 : 2'b11;
    end
    next_half();
    ctl_code <= code;
    track_results.delete();
    position_before = '{search_shift, offset, phase};
    position_after = '{new_shift, new_offset, new_phase};
    position_change = 1 << 30;
    ctl_mode <= MODE_TRACK;
    ctl_start <= 1'b1;
    ctl_shift <= 3'(search_shift);
    ctl_track_phase <= 5'(phase);
    ctl_track_offset <= 5'(offset);
    track_time = cycle_time;
    next_half();
    ctl_start <= 1'b0;
    ctl_mode <= MODE_IDLE;
    first_symbol = 0;
    while (search_t0 + 31 * first_symbol * slot + window - 2 < track_time + 2) begin
      first_symbol++;
    end

    wait (track_results.size() == 1);
    next_half();
    first_end = search_t0 + track_first(first_symbol, 30, 2, used) + window - 1;
    if (middle) begin
      change = 0;
      for (int c = 0; c < 31 && change == 0; c++) begin
        for (int kind = 0; kind < 3 && change == 0; kind++) begin
          int first = search_t0 + track_first(first_symbol + 1, c, kind, used);
          for (int sample = 1; sample < window && change == 0; sample++) begin
            if ((first + sample) % 2 != odd_parity && first + sample - 2 > cycle_time + 2
                && first + sample <= first_end + 24 && chip(c - phase) != 0) begin
              change = first + sample;
            end
          end
        end
      end
      if (change == 0) begin
        fail("no tracking window with a chip lies within 24 cycles of the symbol end");
      end
      while (cycle_time < change - 2) begin
        next_half();
      end
    end else begin
      repeat (3) begin
        next_half();
      end
    end
    ctl_shift <= 3'(new_shift);
    ctl_track_offset <= 5'(new_offset);
    ctl_track_phase <= 5'(new_phase);
    position_change = cycle_time + 2;
    wait (track_results.size() == 2);

    for (int result = 0; result < 2; result++) begin
      int symbol = first_symbol + result;
      int sums [3][2];
      int last;
      int load;
      for (int kind = 0; kind < 3; kind++) begin
        for (int part = 0; part < 2; part++) begin
          sums[kind][part] = 0;
          for (int c = 0; c < 31; c++) begin
            int first = track_first(symbol, c, kind, used);
            sums[kind][part] += chip(c - used.phase) * window_sum(first, used.shift, part == 0);
          end
        end
      end
      last = search_t0 + track_first(symbol, 30, 2, used) + window - 1;
      load = ((last + 2) % 2 == odd_parity) ? last + 2 : last + 3;
      if (track_results[result].load_time != load) begin
        fail($sformatf("track result %0d loaded at TIME %0d, expected %0d", result, track_results[result].load_time, load));
      end
      if (track_results[result].early !== magnitude(sums[0][0], sums[0][1])
          || track_results[result].late !== magnitude(sums[2][0], sums[2][1])
          || track_results[result].prompt_i !== 16'(sums[1][0])
          || track_results[result].prompt_q !== 16'(sums[1][1])) begin
        fail($sformatf("track result %0d: got %h %h %h %h, expected %h %h %h %h", result,
            track_results[result].early, track_results[result].late,
            track_results[result].prompt_i, track_results[result].prompt_q,
            magnitude(sums[0][0], sums[0][1]), magnitude(sums[2][0], sums[2][1]),
            16'(sums[1][0]), 16'(sums[1][1])));
      end
    end
    next_half();
    ctl_mode <= MODE_IDLE;
    ctl_start <= 1'b1;
    next_half();
    ctl_start <= 1'b0;
    $display("2 tracking symbols checked from symbol %0d, position changed at TIME %0d", first_symbol,
        position_change);
  endtask

  // A tracking phase whose chips in slots 0 and 1 are not zero
  function automatic int phase_with_chips();
    for (int phase = 0; phase < 31; phase++) begin
      if (chip(0 - phase) != 0 && chip(1 - phase) != 0) begin
        return phase;
      end
    end
    return 4;
  endfunction

  // Buffer errors. A missing or an extra ADC edge moves both pointer copies off
  // their recorded distances, and an extra edge also overruns the entry that
  // is read next. Both set the error and restart the read side, which moves
  // the time base, so the shifter check stops until the next reset.
  task automatic clear_buffer_error();
    next_half();
    ctl_err_clear <= 1'b1;
    next_half();
    ctl_err_clear <= 1'b0;
    repeat (4) begin
      @(posedge clk_smp);
    end
    if (sts_ebuf_error) begin
      fail("the buffer error did not clear");
    end
  endtask

  task automatic expect_clean(int cycles, string what);
    repeat (cycles) begin
      @(posedge clk_smp);
      if (sts_ebuf_error !== 1'b0) begin
        fail($sformatf("%s: buffer error", what));
        clear_buffer_error();
      end
    end
    if (sts_ebuf_run !== 1'b1) begin
      fail($sformatf("%s: the read side is not running", what));
    end
  endtask

  task automatic expect_fault(int dropped, int added, string what);
    data_check = 0;
    drop_edges = dropped;
    extra_edges = added;
    repeat (30) begin
      @(posedge clk_smp);
    end
    if (sts_ebuf_error !== 1'b1) begin
      fail($sformatf("%s: no buffer error", what));
    end
    if (sts_ebuf_run !== 1'b1) begin
      fail($sformatf("%s: the read side did not start again", what));
    end
    clear_buffer_error();
  endtask

  task automatic check_faults(string what);
    expect_fault(1, 0, {what, ", one missing ADC edge"});
    expect_clean(100, {what, ", after the missing edge"});
    expect_fault(0, 1, {what, ", one extra ADC edge"});
    expect_clean(100, {what, ", after the extra edge"});
  endtask

  // Reset with a new ADC phase, then check the time base and that no error
  // comes for a while
  task automatic restart_at(real phase, bit jitter, bit random_rise, int cycles, string what);
    @(posedge clk_smp);
    rst_smp_n <= 1'b0;
    repeat (10) begin
      @(posedge clk_smp);
    end
    adc_phase = phase;
    adc_jitter = jitter;
    rise_random = random_rise;
    repeat (10) begin
      @(posedge clk_smp);
    end
    data_check = 1;
    rst_smp_n <= 1'b1;
    wait (time_known);
    expect_clean(cycles, what);
  endtask

  task automatic run_buffer_errors();
    string what;
    if (sts_ebuf_error) begin
      fail("buffer error before any fault");
    end
    check_faults("ADC phase 300 ps");

    // Eight phases across the period and one a picosecond on either side of
    // the rising edge
    for (int step = 0; step < 10; step++) begin
      real phase = (step < 8) ? PERIOD * real'(2 * step + 1) / 16.0 : (step == 8) ? 1.0 : PERIOD - 1.0;
      what = $sformatf("ADC phase %.1f ps", phase);
      restart_at(phase, 1'b0, 1'b0, 300, what);
      check_faults(what);
    end

    // ADC edges on the clk_smp edges, where one synchronizer resolves at random
    restart_at(PERIOD / 2.0, 1'b1, 1'b0, 3000, "ADC edge on the falling edge");
    check_faults("ADC edge on the falling edge");
    restart_at(0.0, 1'b0, 1'b1, 3000, "ADC edge on the rising edge");
    check_faults("ADC edge on the rising edge");
    $display("buffer errors checked at 12 ADC phases");
  endtask

  initial begin
    for (int edge_index = 0; edge_index < ADC_EDGES; edge_index++) begin
      adc_table[edge_index] = 8'($urandom);
    end
    adc_data = adc_table[0];

    repeat (10) begin
      @(posedge clk_smp);
    end
    rst_smp_n <= 1'b1;
    wait (time_known);
    repeat (10) begin
      next_half();
    end

    run_search(8, 3, 2, 5);
    run_readout();
    run_taps();
    run_track(phase_with_chips(), 1, 3, 2, phase_with_chips(), 1'b1);

    run_search(6, 2, 1, 0);
    run_readout();
    run_track(phase_with_chips(), 2, 2, 1, phase_with_chips(), 1'b1);

    run_search(4, 4, 3, 7);
    run_readout();
    run_taps();
    run_track(phase_with_chips(), 1, 6, 0, (phase_with_chips() + 30) % 31, 1'b1);

    run_search(64, 2, 1, 3);
    run_readout();
    run_track(30, 31, 4, 30, 29, 1'b0);

    run_buffer_errors();

    if (errors == 0) begin
      $display("LANE SMOKE PASS");
    end else begin
      $fatal(1, "LANE SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(400_000_000.0);
    $fatal(1, "watchdog");
  end

endmodule
