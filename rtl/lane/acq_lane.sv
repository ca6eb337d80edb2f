// Thionville-ACQ lane: one antenna's buffer, correlator and tracking
module acq_lane
  import acq_pkg::*;
(
  input  logic        clk_smp,
  input  logic        clk_adc,
  input  logic [7:0]  adc_data,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        rst_smp_n,
  input  logic        half_phase,
  input  logic [1:0]  ctl_mode,
  input  logic        ctl_start,
  input  logic [4:0]  ctl_half_m1,
  input  logic [1:0]  ctl_window_m2,
  input  logic [4:0]  ctl_symbols_m1,
  input  logic [61:0] ctl_code,
  input  logic        ctl_align,
  input  logic [2:0]  ctl_shift,
  input  logic [4:0]  ctl_track_phase,
  input  logic [4:0]  ctl_track_offset,
  input  logic        ctl_tap_valid,
  input  logic [4:0]  ctl_tap_phase,
  input  logic [4:0]  ctl_tap_offset,
  input  logic        ctl_err_clear,
  output logic [95:0] str_data,
  output logic        str_valid,
  output logic        trk_valid,
  output logic [15:0] trk_early,
  output logic [15:0] trk_late,
  output logic [15:0] trk_prompt_i,
  output logic [15:0] trk_prompt_q,
  output logic        sts_ebuf_run,
  output logic        sts_ebuf_error
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Clocks and resets
  logic clk_adc_root;
  logic rst_n;
  logic rst_adc_n;

  acq_clock_mux u_adc_mux (
    .clk_func (clk_adc),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (clk_adc_root)
  );

  // The registered sample reset asserts at once, so that no register and no assertion
  // acts on its power-up state before the reset has reached it, and is released on the
  // next clk_smp edge. Its asynchronous clear keeps it off the scan chains.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  acq_reset_sync u_adc_reset (
    .clk       (clk_adc_root),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_adc_n)
  );

  // Control
  logic                               odd_cycle;
  logic [4:0]                         half_m1;
  logic [1:0]                         window_m2;
  logic [61:0]                        code;
  logic                               align;
  logic [2:0]                         shift;
  logic [4:0]                         track_phase;
  logic [4:0]                         track_offset;
  logic [2:0]                         window_shift;
  logic [4:0]                         window_track_phase;
  logic [4:0]                         window_track_offset;
  logic [4:0]                         tap_phase;
  logic [4:0]                         tap_offset;
  logic                               start_any;
  logic                               start_search;
  logic                               start_readout;
  logic                               start_track;
  logic                               tap_strobe;
  logic                               error_clear;
  logic                               grid_live;
  logic [5:0]                         grid_position;
  logic [4:0]                         grid_slot;
  logic                               searching;
  logic                               search_valid;
  logic [LANE_ADDR_BITS-1:0]          search_address;
  logic [$clog2(LANE_GROUPS)-1:0]     search_group;
  logic                               search_first;
  logic                               search_rotate;

  lane_ctrl u_ctrl (
    .clk                 (clk_smp),
    .rst_n               (rst_n),
    .half_phase          (half_phase),
    .ctl_mode            (ctl_mode),
    .ctl_start           (ctl_start),
    .ctl_half_m1         (ctl_half_m1),
    .ctl_window_m2       (ctl_window_m2),
    .ctl_symbols_m1      (ctl_symbols_m1),
    .ctl_code            (ctl_code),
    .ctl_align           (ctl_align),
    .ctl_shift           (ctl_shift),
    .ctl_track_phase     (ctl_track_phase),
    .ctl_track_offset    (ctl_track_offset),
    .ctl_tap_valid       (ctl_tap_valid),
    .ctl_tap_phase       (ctl_tap_phase),
    .ctl_tap_offset      (ctl_tap_offset),
    .ctl_err_clear       (ctl_err_clear),
    .odd_cycle           (odd_cycle),
    .half_m1             (half_m1),
    .window_m2           (window_m2),
    .code                (code),
    .align               (align),
    .shift               (shift),
    .track_phase         (track_phase),
    .track_offset        (track_offset),
    .window_shift        (window_shift),
    .window_track_phase  (window_track_phase),
    .window_track_offset (window_track_offset),
    .tap_phase           (tap_phase),
    .tap_offset          (tap_offset),
    .start_any           (start_any),
    .start_search        (start_search),
    .start_readout       (start_readout),
    .start_track         (start_track),
    .tap_strobe          (tap_strobe),
    .error_clear         (error_clear),
    .grid_live           (grid_live),
    .grid_position       (grid_position),
    .grid_slot           (grid_slot),
    .searching           (searching),
    .search_valid        (search_valid),
    .search_address      (search_address),
    .search_group        (search_group),
    .search_first        (search_first),
    .search_rotate       (search_rotate)
  );

  // Samples
  logic [7:0]      read_sample;
  logic [3:0][7:0] taps;
  logic [5:0]      window_i;
  logic [5:0]      window_q;

  lane_ebuf u_ebuf (
    .clk_adc      (clk_adc_root),
    .rst_adc_n    (rst_adc_n),
    .adc_data     (adc_data),
    .clk_smp      (clk_smp),
    .rst_n        (rst_n),
    .error_clear  (error_clear),
    .read_sample  (read_sample),
    .status_run   (sts_ebuf_run),
    .status_error (sts_ebuf_error)
  );

  lane_shift u_shift (
    .clk         (clk_smp),
    .read_sample (read_sample),
    .align       (align),
    .shift       (window_shift),
    .taps        (taps)
  );

  lane_window u_window (
    .clk       (clk_smp),
    .window_m2 (window_m2),
    .taps      (taps),
    .window_i  (window_i),
    .window_q  (window_q)
  );

  // Code
  logic [HYP_PER_CYCLE-1:0] chip_negative;
  logic [HYP_PER_CYCLE-1:0] chip_nonzero;
  logic [2:0][4:0]          track_slot;
  logic [2:0]               track_negative;
  logic [2:0]               track_nonzero;

  lane_code u_code (
    .clk            (clk_smp),
    .code           (code),
    .load           (start_search),
    .rotate         (search_rotate),
    .group          (search_group),
    .chip_negative  (chip_negative),
    .chip_nonzero   (chip_nonzero),
    .track_phase    (window_track_phase),
    .track_slot     (track_slot),
    .track_negative (track_negative),
    .track_nonzero  (track_nonzero)
  );

  // Accumulator and stream
  logic [LANE_MACROS-1:0]       stream_enable;
  logic [LANE_ADDR_BITS-1:0]    stream_address;
  logic [LANE_MACROS-1:0][63:0] read_data;

  lane_accum u_accum (
    .clk            (clk_smp),
    .rst_n          (rst_n),
    .search_valid   (search_valid),
    .search_address (search_address),
    .search_group   (search_group),
    .search_first   (search_first),
    .stream_enable  (stream_enable),
    .stream_address (stream_address),
    .window_i       (window_i),
    .window_q       (window_q),
    .chip_negative  (chip_negative),
    .chip_nonzero   (chip_nonzero),
    .read_data      (read_data)
  );

  lane_stream u_stream (
    .clk           (clk_smp),
    .rst_n         (rst_n),
    .odd_cycle     (odd_cycle),
    .start_readout (start_readout),
    .start_any     (start_any),
    .tap_strobe    (tap_strobe),
    .tap_phase     (tap_phase),
    .tap_offset    (tap_offset),
    .half_m1       (half_m1),
    .searching     (searching),
    .read_enable   (stream_enable),
    .read_address  (stream_address),
    .read_data     (read_data),
    .str_data      (str_data),
    .str_valid     (str_valid)
  );

  // Tracking
  logic tracking;
  logic symbol_end;

  lane_track u_track (
    .clk            (clk_smp),
    .rst_n          (rst_n),
    .odd_cycle      (odd_cycle),
    .start_track    (start_track),
    .start_any      (start_any),
    .grid_live      (grid_live),
    .grid_position  (grid_position),
    .grid_slot      (grid_slot),
    .half_m1        (half_m1),
    .track_offset   (window_track_offset),
    .track_slot     (track_slot),
    .track_negative (track_negative),
    .track_nonzero  (track_nonzero),
    .window_i       (window_i),
    .window_q       (window_q),
    .tracking       (tracking),
    .symbol_end     (symbol_end),
    .trk_valid      (trk_valid),
    .trk_early      (trk_early),
    .trk_late       (trk_late),
    .trk_prompt_i   (trk_prompt_i),
    .trk_prompt_q   (trk_prompt_q)
  );

  // Tracking latency. symbol_end is high in the cycle in which the symbol's
  // last sample leaves the shifter. A new position is in use from the second
  // clk_smp edge after its clk_half launch, and every window whose first sample
  // leaves the shifter in or after that cycle takes it. That cycle must come
  // within 24 cycles of the symbol end.
  logic [12:0] position_in_use;
  logic [12:0] position_before;
  logic        symbol_seen;
  logic [4:0]  since_symbol_end;

  assign position_in_use = {shift, track_phase, track_offset};

  always_ff @(posedge clk_smp) begin
    position_before <= position_in_use;
    if (!rst_n || !tracking) begin
      symbol_seen <= 1'b0;
      since_symbol_end <= '0;
    end else if (symbol_end) begin
      symbol_seen <= 1'b1;
      since_symbol_end <= 5'd1;
    end else if (since_symbol_end != 5'd31) begin
      since_symbol_end <= since_symbol_end + 5'd1;
    end
  end

  tracking_latency: assert property (
    @(posedge clk_smp) disable iff (!rst_n)
    tracking && symbol_seen && position_in_use != position_before |-> since_symbol_end <= 5'd24
  );

endmodule
