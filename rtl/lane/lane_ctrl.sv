// Control inputs, mode strobes and the slot grid of the lane.
// Every control input is registered at each clk_smp edge, and a strobe is acted
// on in the odd cycle only. The grid counter runs in formation time: in the
// cycle in which it holds position q, the window that starts at q is formed.
// It starts with a search, L - 2 cycles after the strobe, and keeps running
// after the search so that tracking finds the same slots. The window formed in a
// cycle takes the shift, offset and phase that were in use L - 1 cycles before,
// at its first sample.
module lane_ctrl
  import acq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Ports
  input  logic                      half_phase,
  input  logic [1:0]                ctl_mode,
  input  logic                      ctl_start,
  input  logic [4:0]                ctl_half_m1,
  input  logic [1:0]                ctl_window_m2,
  input  logic [4:0]                ctl_symbols_m1,
  input  logic [61:0]               ctl_code,
  input  logic                      ctl_align,
  input  logic [2:0]                ctl_shift,
  input  logic [4:0]                ctl_track_phase,
  input  logic [4:0]                ctl_track_offset,
  input  logic                      ctl_tap_valid,
  input  logic [4:0]                ctl_tap_phase,
  input  logic [4:0]                ctl_tap_offset,
  input  logic                      ctl_err_clear,

  // Settings in use
  output logic                      odd_cycle,
  output logic [4:0]                half_m1,
  output logic [1:0]                window_m2,
  output logic [61:0]               code,
  output logic                      align,
  output logic [2:0]                shift,
  output logic [4:0]                track_phase,
  output logic [4:0]                track_offset,
  output logic [2:0]                window_shift,
  output logic [4:0]                window_track_phase,
  output logic [4:0]                window_track_offset,
  output logic [4:0]                tap_phase,
  output logic [4:0]                tap_offset,

  // Strobes
  output logic                      start_any,
  output logic                      start_search,
  output logic                      start_readout,
  output logic                      start_track,
  output logic                      tap_strobe,
  output logic                      error_clear,

  // Grid and search
  output logic                      grid_live,
  output logic [5:0]                grid_position,
  output logic [4:0]                grid_slot,
  output logic                      searching,
  output logic                      search_valid,
  output logic [LANE_ADDR_BITS-1:0] search_address,
  output logic [$clog2(LANE_GROUPS)-1:0] search_group,
  output logic                      search_first,
  output logic                      search_rotate
);

  // Input registers
  logic [1:0] mode_q;
  logic       start_q;
  logic [4:0] half_m1_q;
  logic [4:0] symbols_m1_q;
  logic [2:0] shift_q;
  logic [4:0] track_phase_q;
  logic [4:0] track_offset_q;
  logic       tap_valid_q;
  logic       err_clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_cycle <= 1'b0;
      mode_q <= MODE_IDLE;
      start_q <= 1'b0;
      half_m1_q <= '0;
      window_m2 <= '0;
      symbols_m1_q <= '0;
      code <= '0;
      align <= 1'b0;
      shift_q <= '0;
      track_phase_q <= '0;
      track_offset_q <= '0;
      tap_valid_q <= 1'b0;
      tap_phase <= '0;
      tap_offset <= '0;
      err_clear_q <= 1'b0;
    end else begin
      odd_cycle <= half_phase;
      mode_q <= ctl_mode;
      start_q <= ctl_start;
      half_m1_q <= ctl_half_m1;
      window_m2 <= ctl_window_m2;
      symbols_m1_q <= ctl_symbols_m1;
      code <= ctl_code;
      align <= ctl_align;
      shift_q <= ctl_shift;
      track_phase_q <= ctl_track_phase;
      track_offset_q <= ctl_track_offset;
      tap_valid_q <= ctl_tap_valid;
      tap_phase <= ctl_tap_phase;
      tap_offset <= ctl_tap_offset;
      err_clear_q <= ctl_err_clear;
    end
  end

  // Position in use, from the second clk_smp edge after its clk_half launch,
  // its two values before, and the one for the window formed in the next
  // cycle, picked by L. A start strobe writes the position sent with it into
  // all of them, so that every window formed after the strobe takes it, also
  // one whose first sample came before. A search shift sent together with the
  // strobe then holds from T0.
  logic [12:0]      position_input;
  logic [1:0][12:0] position_history;
  logic [12:0]      window_position;

  assign position_input = {shift_q, track_phase_q, track_offset_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {shift, track_phase, track_offset} <= '0;
      position_history <= '0;
      window_position <= '0;
    end else begin
      {shift, track_phase, track_offset} <= position_input;
      if (start_any) begin
        position_history <= {2{position_input}};
        window_position <= position_input;
      end else begin
        position_history <= {position_history[0], shift, track_phase, track_offset};
        if (window_m2[1]) begin
          window_position <= position_history[1];
        end else if (window_m2[0]) begin
          window_position <= position_history[0];
        end else begin
          window_position <= {shift, track_phase, track_offset};
        end
      end
    end
  end

  assign {window_shift, window_track_phase, window_track_offset} = window_position;

  // A slot of two samples is taken as four
  assign half_m1 = {half_m1_q[4:1], half_m1_q[0] | (half_m1_q[4:1] == 4'd0)};

  // Strobes
  assign start_any = start_q & odd_cycle;
  assign start_search = start_any & (mode_q == MODE_SEARCH);
  assign start_readout = start_any & (mode_q == MODE_READOUT);
  assign start_track = start_any & (mode_q == MODE_TRACK);
  assign tap_strobe = tap_valid_q & odd_cycle;
  assign error_clear = err_clear_q & odd_cycle;

  // Grid counter
  logic       grid_run;
  logic [1:0] grid_wait;
  logic [4:0] symbol;
  logic       pass;
  logic       slot_end;
  logic       symbol_end;
  logic       pass_end;
  logic       search_end;

  assign slot_end = grid_position == {half_m1, 1'b1};
  assign symbol_end = slot_end & (grid_slot == 5'd30);
  assign pass_end = symbol_end & (symbol == symbols_m1_q);
  assign search_end = pass_end & (pass == 1'(LANE_PASSES - 1));
  assign grid_live = grid_run & (grid_wait == 2'd0);

  // The wait of L - 2 cycles makes T0 the strobe's own cycle for every L
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_run <= 1'b0;
      grid_wait <= '0;
      grid_position <= '0;
      grid_slot <= '0;
      symbol <= '0;
      pass <= 1'b0;
      searching <= 1'b0;
    end else if (start_search) begin
      grid_run <= 1'b1;
      grid_wait <= window_m2[1] ? 2'd2 : window_m2;
      grid_position <= '0;
      grid_slot <= '0;
      symbol <= '0;
      pass <= 1'b0;
      searching <= 1'b1;
    end else begin
      if (start_any) begin
        searching <= 1'b0;
      end
      if (grid_run && grid_wait != 2'd0) begin
        grid_wait <= grid_wait - 2'd1;
      end
      if (grid_live) begin
        grid_position <= slot_end ? 6'd0 : grid_position + 6'd1;
        if (slot_end) begin
          grid_slot <= (grid_slot == 5'd30) ? 5'd0 : grid_slot + 5'd1;
        end
        if (searching && symbol_end) begin
          symbol <= pass_end ? 5'd0 : symbol + 5'd1;
        end
        if (searching && pass_end) begin
          pass <= pass + 1'b1;
        end
        if (search_end) begin
          searching <= 1'b0;
        end
      end
    end
  end

  // Search command of the position being formed
  logic [$clog2(LANE_GROUPS)-1:0] group;

  if (LANE_GROUPS == 2) begin : g_one_pass
    assign group = grid_position[0];
  end else begin : g_two_passes
    assign group = {pass, grid_position[0]};
  end

  assign search_valid = searching & grid_live & !start_any;
  assign search_address = {grid_position[5:1], group};
  assign search_group = group;
  assign search_first = (symbol == 5'd0) & (grid_slot == 5'd0);
  assign search_rotate = search_valid & (grid_position == 6'd0);

endmodule
