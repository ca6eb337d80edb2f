// Reference model of the acquisition engine, written from the interface specification
package acq_model_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int PHASES = 31;
  localparam int MAX_OFFSETS = 32;
  localparam int FRACTION = 4096;

  // Perfect ternary sequence of length 31 (16 non-zero chips, zero periodic sidelobes)
  localparam string PREAMBLE = "-0000+0-0+++0+-000+-+++00-+0-00";

  function automatic int preamble_chip(int j);
    byte unsigned character = PREAMBLE[j];
    if (character == "+") return 1;
    if (character == "-") return -1;
    return 0;
  endfunction

  // CODE0/CODE1 words. Zero chips alternate between the encodings 00 and 10.
  function automatic void code_words(input int chips[PHASES], output logic [31:0] code0,
                                     output logic [31:0] code1);
    logic [61:0] field;
    int zeros;
    field = '0;
    zeros = 0;
    for (int j = 0; j < PHASES; j++) begin
      case (chips[j])
        1: field[2*j +: 2] = 2'b01;
        -1: field[2*j +: 2] = 2'b11;
        default: begin
          field[2*j +: 2] = zeros[0] ? 2'b10 : 2'b00;
          zeros++;
        end
      endcase
    end
    code0 = field[31:0];
    code1 = {2'b00, field[61:32]};
  endfunction

  function automatic int modulo(longint value, longint base);
    longint result = value % base;
    if (result < 0) result += base;
    return int'(result);
  endfunction

  function automatic longint floor_div(longint value, longint base);
    longint quotient = value / base;
    if ((value % base != 0) && ((value < 0) != (base < 0))) quotient -= 1;
    return quotient;
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int saturate4(int value);
    if (value > 7) return 7;
    if (value < -8) return -8;
    return value;
  endfunction

  function automatic int wrap16(longint value);
    return int'(shortint'(value));
  endfunction

  function automatic int magnitude16(int i, int q);
    longint total = ((i < 0) ? -longint'(i) : longint'(i)) + ((q < 0) ? -longint'(q) : longint'(q));
    return (total > 65535) ? 65535 : int'(total);
  endfunction

  function automatic int saturate16(int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  // Deterministic noise, uniform in -amplitude..amplitude
  function automatic int noise_value(int lane, longint g, int component, int amplitude);
    longint unsigned x;
    if (amplitude == 0) return 0;
    x = longint'(g) * 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (longint'(lane * 2 + component + 1) * 64'hC2B2_AE3D_27D4_EB4F);
    x = x ^ (x >> 29);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 32);
    return int'(x % longint'(2 * amplitude + 1)) - amplitude;
  endfunction

  function automatic int round_div(longint value, longint base);
    if (value >= 0) return int'((value + base / 2) / base);
    return -int'((-value + base / 2) / base);
  endfunction

  //--------------------------------------------------------------------------
  // ADC signal: a train of rectangular pulses, one per slot, signed by the
  // preamble, with per-lane delay and complex amplitude, plus noise. Time is
  // the bench's sample index g (see adc_driver), so the model can be asked for any
  // sample that the ADC drivers present.
  //--------------------------------------------------------------------------
  typedef struct {
    longint g_start;
    int     slot;
    longint origin;
    int     rate;
    int     width;
    int     amp_i[LANES];
    int     amp_q[LANES];
    int     delay[LANES];
    int     lag[LANES];
    int     noise;
  } segment_t;

  class acq_signal;
    segment_t segments[$];
    int chips[PHASES];
    longint cache_low;
    longint cache_high;
    int lane_count = LANES;
    byte cache_i[];
    byte cache_q[];

    function new();
      segment_t quiet;
      for (int j = 0; j < PHASES; j++) chips[j] = preamble_chip(j);
      quiet = '{g_start: -(longint'(1) << 40), slot: 0, origin: 0, rate: 0, width: 4,
                amp_i: '{default: 0}, amp_q: '{default: 0}, delay: '{default: 0},
                lag: '{default: 0}, noise: 0};
      segments.push_back(quiet);
    endfunction

    function void add(segment_t segment);
      if (segment.g_start < segments[$].g_start)
        $fatal(1, "signal segment at %0d after one at %0d", segment.g_start, segments[$].g_start);
      if (segment.g_start == segments[$].g_start) void'(segments.pop_back());
      segments.push_back(segment);
      cache_high = cache_low;
    endfunction

    function segment_t at(longint g);
      for (int index = segments.size() - 1; index >= 0; index--)
        if (segments[index].g_start <= g) return segments[index];
      return segments[0];
    endfunction

    function segment_t last();
      return segments[$];
    endfunction

    // pulse start of slot s, in 1/4096 sample
    static function longint pulse_start(segment_t segment, int lane, longint s);
      return segment.origin * FRACTION + segment.delay[lane]
             + s * (longint'(segment.slot) * FRACTION + segment.rate);
    endfunction

    function void sample(int lane, longint g, output int value_i, output int value_q);
      segment_t segment = at(g);
      longint t = g - segment.lag[lane];
      int pulse_i = 0;
      int pulse_q = 0;
      if (segment.slot > 0) begin
        longint first = floor_div(t * FRACTION - segment.origin * FRACTION - segment.delay[lane],
                                  longint'(segment.slot) * FRACTION + segment.rate);
        for (longint s = first - 1; s <= first + 1; s++) begin
          int chip = chips[modulo(s, PHASES)];
          longint start = pulse_start(segment, lane, s);
          longint finish = start + longint'(segment.width) * FRACTION;
          longint low = (t * FRACTION > start) ? t * FRACTION : start;
          longint high = ((t + 1) * FRACTION < finish) ? (t + 1) * FRACTION : finish;
          if (chip != 0 && high > low) begin
            pulse_i += round_div(longint'(segment.amp_i[lane] * chip) * (high - low), FRACTION);
            pulse_q += round_div(longint'(segment.amp_q[lane] * chip) * (high - low), FRACTION);
          end
        end
      end
      value_i = saturate4(pulse_i + noise_value(lane, t, 0, segment.noise));
      value_q = saturate4(pulse_q + noise_value(lane, t, 1, segment.noise));
    endfunction

    function logic [7:0] adc_word(int lane, longint g);
      int value_i;
      int value_q;
      sample(lane, g, value_i, value_q);
      return {4'(value_i), 4'(value_q)};
    endfunction

    // Start of the pulse nearest to sample g, in samples
    function real pulse_position(int lane, longint g);
      segment_t segment = at(g);
      longint step;
      longint s;
      if (segment.slot == 0) return 0.0;
      step = longint'(segment.slot) * FRACTION + segment.rate;
      s = floor_div((g - segment.lag[lane]) * FRACTION - segment.origin * FRACTION
                    - segment.delay[lane] + step / 2, step);
      return real'(pulse_start(segment, lane, s)) / FRACTION + segment.lag[lane];
    endfunction

    // Samples of every lane for g_low <= g < g_high, kept until the next segment
    function void prepare(longint g_low, longint g_high);
      cache_low = g_low;
      cache_high = g_low;
      cache_i = new[(g_high - g_low) * LANES];
      cache_q = new[(g_high - g_low) * LANES];
      for (longint g = g_low; g < g_high; g++)
        for (int lane = 0; lane < lane_count; lane++) begin
          int value_i;
          int value_q;
          sample(lane, g, value_i, value_q);
          cache_i[(g - g_low) * LANES + lane] = byte'(value_i);
          cache_q[(g - g_low) * LANES + lane] = byte'(value_q);
        end
      cache_high = g_high;
    endfunction

    function void cached_sample(int lane, longint g, output int value_i, output int value_q);
      if (g >= cache_low && g < cache_high) begin
        value_i = cache_i[(g - cache_low) * LANES + lane];
        value_q = cache_q[(g - cache_low) * LANES + lane];
      end else begin
        sample(lane, g, value_i, value_q);
      end
    endfunction
  endclass

  //--------------------------------------------------------------------------
  // Settings of one search as the engine uses them
  //--------------------------------------------------------------------------
  typedef struct {
    int     slot;
    int     window;
    int     symbols;
    int     shift;
    int     chips[PHASES];
    logic [7:0] align;
    longint g0;
    longint t0;
    int     t1;
    int     t2;
    int     passes;
  } search_setup_t;

  function automatic int config_slot(logic [31:0] value);
    int half_m1 = value[4:0];
    if (half_m1 == 0) half_m1 = 1;
    return 2 * (half_m1 + 1);
  endfunction

  // WINDOW_M2 = 3 is taken as 2, a window of four samples
  function automatic int config_window(logic [31:0] value);
    return (value[9:8] == 2'd3) ? 4 : int'(value[9:8]) + 2;
  endfunction

  function automatic logic [31:0] config_word(int slot, int window, int symbols, int shift);
    logic [31:0] value = '0;
    value[4:0] = 5'(slot / 2 - 1);
    value[9:8] = 2'(window - 2);
    value[20:16] = 5'(symbols - 1);
    value[26:24] = 3'(shift);
    return value;
  endfunction

  //--------------------------------------------------------------------------
  // Search, energy profile, detection and snapshot
  //--------------------------------------------------------------------------
  class search_model;
    search_setup_t setup;
    acq_signal signal;
    int offsets;
    int indices;
    int acc_i[LANES][PHASES][MAX_OFFSETS];
    int acc_q[LANES][PHASES][MAX_OFFSETS];
    longint energy[PHASES][MAX_OFFSETS];
    longint energy_sum;
    longint noise;
    longint threshold1;
    longint threshold2;
    int peak;
    longint peak_energy;
    longint left_energy;
    longint right_energy;
    bit candidate;
    bit detected;
    int lanes;
    int phases;
    int offset_limit;
    int slot_i[PHASES][MAX_OFFSETS];
    int slot_q[PHASES][MAX_OFFSETS];

    function new(acq_signal signal, search_setup_t setup);
      this.signal = signal;
      this.setup = setup;
      lanes = LANES;
      phases = PHASES;
      offset_limit = MAX_OFFSETS;
      offsets = setup.slot / 2;
      indices = PHASES * offsets;
    endfunction

    // raw sample k of a lane as it reaches the shifter
    function void lane_sample(int lane, longint k, output int value_i, output int value_q);
      signal.cached_sample(lane, setup.g0 + k - setup.align[lane], value_i, value_q);
    endfunction

    // window sum at position q of the shifted stream
    function void window_sum(int lane, longint q, int shift, output int sum_i, output int sum_q);
      int value_i;
      int value_q;
      sum_i = 0;
      sum_q = 0;
      for (int j = 0; j < setup.window; j++) begin
        lane_sample(lane, setup.t0 + q + j - shift, value_i, value_q);
        sum_i += value_i;
        sum_q += value_q;
      end
    endfunction

    // Loop bounds are members so that the simulator does not unroll the
    // loops. With two passes (8 hypotheses per cycle) phases 0 to 15 take
    // grid symbols 0 to N-1 and phases 16 to 30 the next N.
    function void run();
      int passes = (setup.passes == 2) ? 2 : 1;
      int span = passes * phases * setup.slot * setup.symbols + setup.window + 1;
      int stream_i[];
      int stream_q[];
      stream_i = new[span];
      stream_q = new[span];
      for (int p = 0; p < phases; p++)
        for (int o = 0; o < offset_limit; o++) energy[p][o] = 0;
      for (int lane = 0; lane < lanes; lane++) begin
        for (int q = 0; q < span; q++)
          lane_sample(lane, setup.t0 + q - setup.shift, stream_i[q], stream_q[q]);
        for (int pass = 0; pass < passes; pass++) begin
          int first_phase = (passes == 2 && pass == 1) ? 16 : 0;
          int last_phase = (passes == 2 && pass == 0) ? 15 : phases - 1;
          for (int c = 0; c < phases; c++)
            for (int o = 0; o < offset_limit; o++) begin
              slot_i[c][o] = 0;
              slot_q[c][o] = 0;
            end
          for (int n = pass * setup.symbols; n < (pass + 1) * setup.symbols; n++)
            for (int c = 0; c < phases; c++)
              for (int o = 0; o < offsets; o++) begin
                int position = (phases * n + c) * setup.slot + 2 * o;
                for (int j = 0; j < setup.window; j++) begin
                  slot_i[c][o] += stream_i[position + j];
                  slot_q[c][o] += stream_q[position + j];
                end
              end
          for (int p = first_phase; p <= last_phase; p++)
            for (int o = 0; o < offset_limit; o++) begin
              longint sum_i = 0;
              longint sum_q = 0;
              if (o < offsets)
                for (int c = 0; c < phases; c++) begin
                  int chip = setup.chips[modulo(c - p, phases)];
                  sum_i += chip * slot_i[c][o];
                  sum_q += chip * slot_q[c][o];
                end
              acc_i[lane][p][o] = wrap16(sum_i);
              acc_q[lane][p][o] = wrap16(sum_q);
              if (o < offsets)
                energy[p][o] += magnitude16(acc_i[lane][p][o], acc_q[lane][p][o]);
            end
        end
      end
      detect();
    endfunction

    // clk_smp cycles of the search and clk_half cycles of its readout
    function longint search_cycles();
      return ((setup.passes == 2) ? 2 : 1) * phases * setup.slot * setup.symbols;
    endfunction

    function longint readout_words();
      return 15 * offsets + (setup.slot + 3) / 4;
    endfunction

    function longint energy_at(int index);
      int wrapped = modulo(index, indices);
      return energy[wrapped / offsets][wrapped % offsets];
    endfunction

    // No function call may stand in a condition inside this loop: Verilator
    // 5.046 then drops what the loop accumulated.
    function void detect();
      longint total = 0;
      longint best_energy = -1;
      int best = 0;
      for (int p = 0; p < phases; p++)
        for (int o = 0; o < offsets; o++) begin
          total += energy[p][o];
          if (energy[p][o] > best_energy) begin
            best_energy = energy[p][o];
            best = p * offsets + o;
          end
        end
      energy_sum = longint'(32'(total));
      peak = best;
      noise = energy_sum / indices;
      threshold1 = (setup.t1 * noise) >> 4;
      threshold2 = (setup.t2 * noise) >> 4;
      peak_energy = energy_at(peak);
      left_energy = energy_at(peak - 1);
      right_energy = energy_at(peak + 1);
      candidate = peak_energy > threshold1;
      detected = candidate && (left_energy + peak_energy + right_energy > threshold2);
    endfunction

    function int peak_phase();
      return peak / offsets;
    endfunction

    function int peak_offset();
      return peak % offsets;
    endfunction

    function logic [31:0] peak_word();
      logic [31:0] value = '0;
      value[9:0] = 10'(peak);
      value[20:16] = 5'(peak_phase());
      value[28:24] = 5'(peak_offset());
      return value;
    endfunction

    // energy profile window, word address 128p + 4o
    function logic [31:0] profile_word(int p, int o);
      if (p >= PHASES || o >= offsets) return '0;
      return 32'(energy[p][o]);
    endfunction

    // snapshot word of tap t and lane n: {Q, I} of index h - 31 + t
    function logic [31:0] snapshot_word(int tap, int lane);
      int h = modulo(peak - 31 + tap, indices);
      return {16'(acc_q[lane][h / offsets][h % offsets]), 16'(acc_i[lane][h / offsets][h % offsets])};
    endfunction
  endclass

  //--------------------------------------------------------------------------
  // Tracking position and loop filter
  //--------------------------------------------------------------------------
  typedef struct {
    int phase;
    int offset;
    int shift;
  } position_t;

  function automatic int position_index(position_t position, int slot);
    return (slot / 2) * position.phase + position.offset;
  endfunction

  // sample position 2o - d + pS of a tracked position
  function automatic longint position_samples(position_t position, int slot);
    return longint'(position.phase) * slot + 2 * position.offset - position.shift;
  endfunction

  function automatic position_t position_step(position_t position, int step, int slot);
    position_t next = position;
    int offsets = slot / 2;
    if (step > 0) begin
      if (next.shift == 0) begin
        next.shift = 1;
        next.offset += 1;
      end else begin
        next.shift -= 1;
      end
    end else if (step < 0) begin
      if (next.shift == 7) begin
        next.shift = 6;
        next.offset -= 1;
      end else begin
        next.shift += 1;
      end
    end
    if (next.offset >= offsets) begin
      next.offset = 0;
      next.phase = modulo(next.phase + 1, PHASES);
    end else if (next.offset < 0) begin
      next.offset = offsets - 1;
      next.phase = modulo(next.phase - 1, PHASES);
    end
    return next;
  endfunction

  class loop_model;
    int kp;
    int ki;
    int pos;
    int freq;
    int slot;
    position_t position;

    function new(int kp, int ki, int slot, position_t start);
      this.kp = kp;
      this.ki = ki;
      this.slot = slot;
      position = start;
      pos = 0;
      freq = 0;
    endfunction

    // one symbol: discriminator e = sum of (late - early); returns the step
    function int update(longint error);
      int sign = (error > 0) ? 1 : (error < 0) ? -1 : 0;
      int step = 0;
      freq = saturate16(freq + ki * sign);
      pos = saturate16(pos + kp * sign + freq);
      if (pos >= 2048) begin
        step = 1;
        pos -= 4096;
      end else if (pos < -2048) begin
        step = -1;
        pos += 4096;
      end
      position = position_step(position, step, slot);
      return step;
    endfunction

    function logic [31:0] state_word();
      return {16'(freq), 16'(pos)};
    endfunction
  endclass

  //--------------------------------------------------------------------------
  // Early, prompt and late sums of one grid symbol. The position in use
  // changes at most once in the symbol, at shifted-stream position change_at.
  // A window takes the settings in use at its first sample. A window whose
  // new start has already passed when the change arrives is ambiguous in the
  // specification; the symbol is then flagged and its sums are not exact.
  //--------------------------------------------------------------------------
  typedef struct {
    longint early;
    longint late;
    longint prompt;
    bit     ambiguous;
  } track_sums_t;

  function automatic track_sums_t track_symbol(search_model model, longint symbol,
                                               position_t previous, position_t current,
                                               longint change_at);
    track_sums_t result = '{early: 0, late: 0, prompt: 0, ambiguous: 0};
    int slot = model.setup.slot;
    int kinds = 3;
    for (int lane = 0; lane < model.lanes; lane++) begin
      longint sum_i[3] = '{0, 0, 0};
      longint sum_q[3] = '{0, 0, 0};
      for (int c = 0; c < model.phases; c++)
        for (int kind = 0; kind < kinds; kind++) begin
          longint slot_start = (PHASES * symbol + c) * slot;
          longint begin_before = slot_start + 2 * previous.offset - 1 + kind;
          longint begin_after = slot_start + 2 * current.offset - 1 + kind;
          position_t used;
          longint first;
          int sum_w_i;
          int sum_w_q;
          int chip;
          if (begin_before < change_at) begin
            used = previous;
            first = begin_before;
          end else begin
            used = current;
            first = begin_after;
            if (begin_after < change_at) begin
              result.ambiguous = 1;
              first = change_at;
            end
          end
          chip = model.setup.chips[modulo(c - used.phase, PHASES)];
          model.window_sum(lane, first, used.shift, sum_w_i, sum_w_q);
          sum_i[kind] += chip * sum_w_i;
          sum_q[kind] += chip * sum_w_q;
        end
      result.early += magnitude16(wrap16(sum_i[0]), wrap16(sum_q[0]));
      result.prompt += magnitude16(wrap16(sum_i[1]), wrap16(sum_q[1]));
      result.late += magnitude16(wrap16(sum_i[2]), wrap16(sum_q[2]));
    end
    return result;
  endfunction

  // shifted-stream position of the last sample of a grid symbol
  function automatic longint symbol_last_sample(int slot, int window, longint symbol,
                                                position_t position);
    return (PHASES * symbol + 30) * slot + 2 * position.offset + window;
  endfunction

endpackage
