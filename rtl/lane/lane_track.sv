// Early, prompt and late correlators of the tracked position.
// Each kind has its own frame of S window starts a slot, one position apart
// (early from the slot start minus one), and forms exactly one window a frame:
// the first at or after its target 2*o_t in the frame, with the offset that
// was in use at the window's first sample. The decision is taken in formation
// time and registered with the window, and the late window of slot 30 ends the
// symbol and sends the three sums, the early and late ones as magnitudes.
module lane_track (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             odd_cycle,
  input  logic             start_track,
  input  logic             start_any,

  // Grid and position, formation stage
  input  logic             grid_live,
  input  logic [5:0]       grid_position,
  input  logic [4:0]       grid_slot,
  input  logic [4:0]       half_m1,
  input  logic [4:0]       track_offset,

  // Chips of each kind's slot
  output logic [2:0][4:0]  track_slot,
  input  logic [2:0]       track_negative,
  input  logic [2:0]       track_nonzero,

  // Window of the formation stage, registered
  input  logic [5:0]       window_i,
  input  logic [5:0]       window_q,

  output logic             tracking,
  output logic             symbol_end,

  output logic             trk_valid,
  output logic [15:0]      trk_early,
  output logic [15:0]      trk_late,
  output logic [15:0]      trk_prompt_i,
  output logic [15:0]      trk_prompt_q
);

  localparam int EARLY = 0;
  localparam int PROMPT = 1;
  localparam int LATE = 2;

  // Frames of the three kinds
  logic [5:0]      last_position;
  logic [5:0]      target;
  logic [2:0][5:0] frame_position;
  logic [2:0]      frame_start;

  assign last_position = {half_m1, 1'b1};
  assign target = {track_offset, 1'b0};

  always_comb begin
    frame_position[PROMPT] = grid_position;
    track_slot[PROMPT] = grid_slot;

    if (grid_position == last_position) begin
      frame_position[EARLY] = 6'd0;
      track_slot[EARLY] = (grid_slot == 5'd30) ? 5'd0 : grid_slot + 5'd1;
    end else begin
      frame_position[EARLY] = grid_position + 6'd1;
      track_slot[EARLY] = grid_slot;
    end

    if (grid_position == 6'd0) begin
      frame_position[LATE] = last_position;
      track_slot[LATE] = (grid_slot == 5'd0) ? 5'd30 : grid_slot - 5'd1;
    end else begin
      frame_position[LATE] = grid_position - 6'd1;
      track_slot[LATE] = grid_slot;
    end

    for (int kind = 0; kind < 3; kind++) begin
      frame_start[kind] = (frame_position[kind] == 6'd0) & (track_slot[kind] == 5'd0);
    end
  end

  // Enables. Tracking begins with the early frame of slot 0 and each later
  // kind follows its own frame, so the first symbol is whole for all three.
  logic       armed;
  logic [2:0] enabled;
  logic [2:0] enable_now;

  assign enable_now[EARLY] = enabled[EARLY] | (armed & frame_start[EARLY]);
  assign enable_now[PROMPT] = enabled[PROMPT] | (enabled[EARLY] & frame_start[PROMPT]);
  assign enable_now[LATE] = enabled[LATE] | (enabled[PROMPT] & frame_start[LATE]);
  assign tracking = armed | enabled[EARLY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      enabled <= '0;
    end else if (start_any) begin
      armed <= start_track;
      enabled <= '0;
    end else if (grid_live) begin
      armed <= armed & !frame_start[EARLY];
      enabled <= enable_now;
    end
  end

  // Window choice
  logic [2:0] formed;
  logic [2:0] form;
  logic [2:0] pending;
  logic [2:0] first;

  always_comb begin
    for (int kind = 0; kind < 3; kind++) begin
      pending[kind] = (frame_position[kind] == 6'd0) | !formed[kind];
      form[kind] = grid_live & enable_now[kind] & pending[kind]
          & ((frame_position[kind] >= target) | (frame_position[kind] == last_position));
      first[kind] = track_slot[kind] == 5'd0;
    end
  end

  assign symbol_end = form[LATE] & (track_slot[LATE] == 5'd30);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      formed <= '0;
    end else if (grid_live) begin
      for (int kind = 0; kind < 3; kind++) begin
        formed[kind] <= (formed[kind] & (frame_position[kind] != 6'd0)) | form[kind];
      end
    end
  end

  // Tags, registered with the window
  logic [2:0] tag_form;
  logic [2:0] tag_first;
  logic [2:0] tag_negative;
  logic [2:0] tag_nonzero;
  logic       tag_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_form <= '0;
      tag_end <= 1'b0;
    end else begin
      tag_form <= form & {3{!start_any}};
      tag_end <= symbol_end & !start_any;
    end
  end

  always_ff @(posedge clk) begin
    tag_first <= first;
    tag_negative <= track_negative;
    tag_nonzero <= track_nonzero;
  end

  // Correlators. A kind's first window of a symbol starts its sum again, and
  // the symbol's total is taken before that window.
  logic [2:0][15:0] sum_i;
  logic [2:0][15:0] sum_q;
  logic [2:0][15:0] total_i;
  logic [2:0][15:0] total_q;

  for (genvar kind = 0; kind < 3; kind++) begin : g_kind
    logic        restart;
    logic        use_window;
    logic [15:0] base_i;
    logic [15:0] base_q;
    logic [5:0]  term_i;
    logic [5:0]  term_q;
    logic [15:0] next_i;
    logic [15:0] next_q;

    assign restart = tag_form[kind] & tag_first[kind];
    assign use_window = tag_form[kind] & tag_nonzero[kind];
    assign base_i = restart ? 16'd0 : sum_i[kind];
    assign base_q = restart ? 16'd0 : sum_q[kind];
    assign term_i = (window_i ^ {6{tag_negative[kind]}}) & {6{use_window}};
    assign term_q = (window_q ^ {6{tag_negative[kind]}}) & {6{use_window}};

    lane_window_add u_add_i (
      .word     (base_i),
      .term     (term_i),
      .carry_in (use_window & tag_negative[kind]),
      .sum      (next_i)
    );

    lane_window_add u_add_q (
      .word     (base_q),
      .term     (term_q),
      .carry_in (use_window & tag_negative[kind]),
      .sum      (next_q)
    );

    assign total_i[kind] = restart ? sum_i[kind] : next_i;
    assign total_q[kind] = restart ? sum_q[kind] : next_q;

    always_ff @(posedge clk) begin
      sum_i[kind] <= next_i;
      sum_q[kind] <= next_q;
    end
  end

  // Symbol results
  logic [2:0][15:0] result_i;
  logic [2:0][15:0] result_q;
  logic             result_pending;
  logic [15:0]      magnitude_early;
  logic [15:0]      magnitude_late;

  always_ff @(posedge clk) begin
    if (tag_end) begin
      result_i <= total_i;
      result_q <= total_q;
    end
  end

  logic [15:0] absolute_early_q;
  logic [15:0] absolute_late_q;

  assign absolute_early_q = (result_q[EARLY] ^ {16{result_q[EARLY][15]}}) + {15'd0, result_q[EARLY][15]};
  assign absolute_late_q = (result_q[LATE] ^ {16{result_q[LATE][15]}}) + {15'd0, result_q[LATE][15]};

  lane_magnitude u_magnitude_early (
    .value_i    (result_i[EARLY]),
    .absolute_q (absolute_early_q),
    .magnitude  (magnitude_early)
  );

  lane_magnitude u_magnitude_late (
    .value_i    (result_i[LATE]),
    .absolute_q (absolute_late_q),
    .magnitude  (magnitude_late)
  );

  // Outputs change only at the end of an odd cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
      trk_valid <= 1'b0;
      trk_early <= '0;
      trk_late <= '0;
      trk_prompt_i <= '0;
      trk_prompt_q <= '0;
    end else begin
      if (tag_end) begin
        result_pending <= 1'b1;
      end else if (odd_cycle) begin
        result_pending <= 1'b0;
      end
      if (odd_cycle) begin
        trk_valid <= result_pending;
        if (result_pending) begin
          trk_early <= magnitude_early;
          trk_late <= magnitude_late;
          trk_prompt_i <= result_i[PROMPT];
          trk_prompt_q <= result_q[PROMPT];
        end
      end
    end
  end

endmodule
