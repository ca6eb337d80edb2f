// Acquisition sequencer: search, readout, detection, snapshot and tracking.
// A search runs on the slot grid for N*31*S/2 clk_half cycles in each pass of the lanes,
// plus the lanes' accumulator tail, and the readout and detection then follow the units'
// own done signals. START restarts a search from any state and STOP returns to idle,
// STOP winning when both are written. We also count the cycles of the last search's grid
// and of the last readout's stream for SEARCH_CYCLES and READOUT_CYCLES.
module top_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_request,
  input  logic        stop_request,
  input  logic        auto_restart,
  input  logic        track_enable,
  input  logic [4:0]  half_m1,
  input  logic [4:0]  symbols_m1,
  input  logic        profile_done,
  input  logic        result_valid,
  input  logic        result_detected,
  input  logic        snapshot_done,
  input  logic        snapshot_held,
  input  logic        lost,
  input  logic        stream_valid,

  output logic [2:0]  state,
  output logic [1:0]  lane_mode,
  output logic        lane_start,
  output logic        search_launch,
  output logic        readout_start,
  output logic        readout_active,
  output logic        profile_busy,
  output logic        abort,
  output logic        snapshot_start,
  output logic        search_begin,
  output logic        track_begin,
  output logic        track_active,
  output logic        event_done,
  output logic        event_detect,
  output logic        event_lost,
  output logic        event_snap_skipped,
  output logic [16:0] search_cycles,
  output logic [15:0] readout_cycles
);

  import acq_pkg::*;

  localparam logic [2:0] SEQ_IDLE = 3'd0;
  localparam logic [2:0] SEQ_SEARCH = 3'd1;
  localparam logic [2:0] SEQ_READOUT = 3'd2;
  localparam logic [2:0] SEQ_DETECT = 3'd3;
  localparam logic [2:0] SEQ_SNAPSHOT = 3'd4;
  localparam logic [2:0] SEQ_TRACK = 3'd5;

  // The lanes' last accumulator write lands at most seven clk_smp edges after the grid
  // ends, so the readout command leaves four clk_half cycles after it. The counters are
  // loaded in the first search cycle, which takes one of the four.
  localparam logic [3:0] SEARCH_TAIL = 4'd3;

  logic [2:0]  next_state;
  logic        go_search;
  logic        go_idle;
  logic [4:0]  slot_cycle;
  logic [10:0] slots_left;
  logic [3:0]  tail_left;
  logic        grid_over;
  logic        search_over;
  logic [10:0] search_slots_m1;

  // next state
  always_comb begin
    next_state = state;
    go_search = 1'b0;
    go_idle = 1'b0;
    if (stop_request) begin
      next_state = SEQ_IDLE;
      go_idle = 1'b1;
    end else if (start_request) begin
      next_state = SEQ_SEARCH;
      go_search = 1'b1;
    end else begin
      case (state)
        SEQ_SEARCH: begin
          if (search_over && !search_launch) begin
            next_state = SEQ_READOUT;
          end
        end
        SEQ_READOUT: begin
          if (profile_done) begin
            next_state = SEQ_DETECT;
          end
        end
        SEQ_DETECT: begin
          if (result_valid && result_detected && !snapshot_held) begin
            next_state = SEQ_SNAPSHOT;
          end else if (result_valid && result_detected && track_enable) begin
            next_state = SEQ_TRACK;
          end else if (result_valid && !result_detected && auto_restart) begin
            next_state = SEQ_SEARCH;
            go_search = 1'b1;
          end else if (result_valid) begin
            next_state = SEQ_IDLE;
            go_idle = 1'b1;
          end
        end
        SEQ_SNAPSHOT: begin
          if (snapshot_done && track_enable) begin
            next_state = SEQ_TRACK;
          end else if (snapshot_done) begin
            next_state = SEQ_IDLE;
            go_idle = 1'b1;
          end
        end
        SEQ_TRACK: begin
          if (lost && auto_restart) begin
            next_state = SEQ_SEARCH;
            go_search = 1'b1;
          end else if (lost) begin
            next_state = SEQ_IDLE;
            go_idle = 1'b1;
          end
        end
        default: begin
          next_state = state;
        end
      endcase
    end
  end

  // search length on the slot grid, one run of N symbols per pass of the lanes
  assign search_slots_m1 = 11'(LANE_PASSES * 31 * (int'(symbols_m1) + 1) - 1);
  assign grid_over = (slot_cycle == 5'd0) && (slots_left == 11'd0);
  assign search_over = grid_over && (tail_left == 4'd0);

  always_ff @(posedge clk) begin
    if (state != SEQ_SEARCH || search_launch) begin
      slot_cycle <= half_m1;
      slots_left <= search_slots_m1;
      tail_left <= SEARCH_TAIL;
    end else begin
      if (!grid_over) begin
        if (slot_cycle == 5'd0) begin
          slot_cycle <= half_m1;
          slots_left <= slots_left - 11'd1;
        end else begin
          slot_cycle <= slot_cycle - 5'd1;
        end
      end else if (tail_left != 4'd0) begin
        tail_left <= tail_left - 4'd1;
      end
    end
  end

  // state and strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      lane_mode <= MODE_IDLE;
      lane_start <= 1'b0;
      search_launch <= 1'b0;
      readout_start <= 1'b0;
      snapshot_start <= 1'b0;
      event_done <= 1'b0;
      event_detect <= 1'b0;
      event_lost <= 1'b0;
      event_snap_skipped <= 1'b0;
    end else begin
      state <= next_state;
      lane_start <= 1'b0;
      search_launch <= 1'b0;
      readout_start <= 1'b0;
      snapshot_start <= 1'b0;
      if (go_search) begin
        lane_mode <= MODE_SEARCH;
        lane_start <= 1'b1;
        search_launch <= 1'b1;
      end else if (go_idle) begin
        lane_mode <= MODE_IDLE;
        lane_start <= 1'b1;
      end else if (state == SEQ_SEARCH && next_state == SEQ_READOUT) begin
        lane_mode <= MODE_READOUT;
        lane_start <= 1'b1;
        readout_start <= 1'b1;
      end else if (next_state == SEQ_SNAPSHOT && state != SEQ_SNAPSHOT) begin
        snapshot_start <= 1'b1;
      end else if (track_begin) begin
        lane_mode <= MODE_TRACK;
        lane_start <= 1'b1;
      end
      event_done <= (state == SEQ_DETECT) && result_valid && !result_detected;
      event_detect <= (state == SEQ_DETECT) && result_valid && result_detected;
      event_lost <= (state == SEQ_TRACK) && lost;
      event_snap_skipped <= (state == SEQ_DETECT) && result_valid && result_detected && snapshot_held;
    end
  end

  // Grid length of the last search. Its cycles end with the first grid_over cycle, the
  // last one in which tail_left still holds its load value.
  logic [15:0] grid_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n || search_launch) begin
      grid_cycles <= '0;
    end else if (state == SEQ_SEARCH && tail_left == SEARCH_TAIL) begin
      grid_cycles <= grid_cycles + 16'd1;
    end
  end

  assign search_cycles = {grid_cycles, 1'b0};

  // stream span of the last readout, first and last word included
  logic        stream_seen;
  logic [15:0] stream_span;
  logic [15:0] span_next;

  assign span_next = stream_seen ? stream_span + 16'd1 : 16'd1;

  always_ff @(posedge clk) begin
    if (readout_start) begin
      stream_seen <= 1'b0;
      stream_span <= '0;
    end else if (readout_active && (stream_seen || stream_valid)) begin
      stream_seen <= 1'b1;
      stream_span <= span_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || readout_start) begin
      readout_cycles <= '0;
    end else if (readout_active && stream_valid) begin
      readout_cycles <= span_next;
    end
  end

  assign abort = start_request || stop_request;
  assign readout_active = (state == SEQ_READOUT);
  assign profile_busy = (state == SEQ_READOUT) || (state == SEQ_DETECT);
  assign track_active = (state == SEQ_TRACK);
  assign track_begin = (next_state == SEQ_TRACK) && (state != SEQ_TRACK);
  assign search_begin = go_search;

endmodule
