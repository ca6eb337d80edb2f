// Capture registers for the lane outputs and the last control stage towards each lane.
// Both sit above their lane. Stream and tracking words are held by the lane for a whole
// clk_half cycle and taken here at the next clk_half edge. Every ctl_* bit of a lane
// leaves from its own register in this unit.
module top_capture (
  input  logic             clk,
  input  logic             rst_n,

  // from the lanes
  input  logic [7:0][95:0] str_data,
  input  logic [7:0]       str_valid,
  input  logic [7:0]       trk_valid,
  input  logic [7:0][15:0] trk_early,
  input  logic [7:0][15:0] trk_late,
  input  logic [7:0][15:0] trk_prompt_i,
  input  logic [7:0][15:0] trk_prompt_q,
  input  logic [7:0]       sts_ebuf_run,
  input  logic [7:0]       sts_ebuf_error,

  // captured
  output logic [7:0][95:0] stream_data,
  output logic             stream_valid,
  output logic             track_valid,
  output logic [7:0][15:0] track_early,
  output logic [7:0][15:0] track_late,
  output logic [7:0][15:0] track_prompt_i,
  output logic [7:0][15:0] track_prompt_q,
  output logic [7:0]       ebuf_run,
  output logic [7:0]       ebuf_error,

  // control from the units
  input  logic [1:0]       mode,
  input  logic             start,
  input  logic [4:0]       half_m1,
  input  logic [1:0]       window_m2,
  input  logic [4:0]       symbols_m1,
  input  logic [61:0]      code,
  input  logic [7:0]       align,
  input  logic [2:0]       shift,
  input  logic [4:0]       track_phase,
  input  logic [4:0]       track_offset,
  input  logic             tap_valid,
  input  logic [4:0]       tap_phase,
  input  logic [4:0]       tap_offset,
  input  logic [7:0]       err_clear,

  // control to the lanes
  output logic [7:0][1:0]  ctl_mode,
  output logic [7:0]       ctl_start,
  output logic [7:0][4:0]  ctl_half_m1,
  output logic [7:0][1:0]  ctl_window_m2,
  output logic [7:0][4:0]  ctl_symbols_m1,
  output logic [7:0][61:0] ctl_code,
  output logic [7:0]       ctl_align,
  output logic [7:0][2:0]  ctl_shift,
  output logic [7:0][4:0]  ctl_track_phase,
  output logic [7:0][4:0]  ctl_track_offset,
  output logic [7:0]       ctl_tap_valid,
  output logic [7:0][4:0]  ctl_tap_phase,
  output logic [7:0][4:0]  ctl_tap_offset,
  output logic [7:0]       ctl_err_clear
);

  // lane outputs
  always_ff @(posedge clk) begin
    stream_data <= str_data;
    track_early <= trk_early;
    track_late <= trk_late;
    track_prompt_i <= trk_prompt_i;
    track_prompt_q <= trk_prompt_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      track_valid <= 1'b0;
      ebuf_run <= '0;
      ebuf_error <= '0;
    end else begin
      stream_valid <= str_valid[0];
      track_valid <= trk_valid[0];
      ebuf_run <= sts_ebuf_run;
      ebuf_error <= sts_ebuf_error;
    end
  end

  // control stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_mode <= '0;
      ctl_start <= '0;
      ctl_half_m1 <= '0;
      ctl_window_m2 <= '0;
      ctl_symbols_m1 <= '0;
      ctl_code <= '0;
      ctl_align <= '0;
      ctl_shift <= '0;
      ctl_track_phase <= '0;
      ctl_track_offset <= '0;
      ctl_tap_valid <= '0;
      ctl_tap_phase <= '0;
      ctl_tap_offset <= '0;
      ctl_err_clear <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        ctl_mode[lane] <= mode;
        ctl_start[lane] <= start;
        ctl_half_m1[lane] <= half_m1;
        ctl_window_m2[lane] <= window_m2;
        ctl_symbols_m1[lane] <= symbols_m1;
        ctl_code[lane] <= code;
        ctl_align[lane] <= align[lane];
        ctl_shift[lane] <= shift;
        ctl_track_phase[lane] <= track_phase;
        ctl_track_offset[lane] <= track_offset;
        ctl_tap_valid[lane] <= tap_valid;
        ctl_tap_phase[lane] <= tap_phase;
        ctl_tap_offset[lane] <= tap_offset;
        ctl_err_clear[lane] <= err_clear[lane];
      end
    end
  end

  // Lane 0 stands for all, so every lane must stream and track in the same cycles.
  lanes_agree: assert property (
    @(posedge clk) disable iff (!rst_n)
    (str_valid == 8'h00) || (str_valid == 8'hFF)
  );

  tracks_agree: assert property (
    @(posedge clk) disable iff (!rst_n)
    (trk_valid == 8'h00) || (trk_valid == 8'hFF)
  );

endmodule
