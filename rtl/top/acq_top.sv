// Thionville-ACQ: eight correlator lanes and the acquisition engine above them.
module acq_top (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk_adc0,
  input  logic [7:0]  adc0_data,
  input  logic        clk_adc1,
  input  logic [7:0]  adc1_data,
  input  logic        clk_adc2,
  input  logic [7:0]  adc2_data,
  input  logic        clk_adc3,
  input  logic [7:0]  adc3_data,
  input  logic        clk_adc4,
  input  logic [7:0]  adc4_data,
  input  logic        clk_adc5,
  input  logic [7:0]  adc5_data,
  input  logic        clk_adc6,
  input  logic [7:0]  adc6_data,
  input  logic        clk_adc7,
  input  logic [7:0]  adc7_data,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        toa_valid,
  output logic [9:0]  toa_index,
  output logic [31:0] toa_energy,
  output logic [31:0] toa_early,
  output logic [31:0] toa_late,
  output logic [2:0]  toa_shift,
  output logic        toa_phase,
  output logic        irq,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // clocks and resets
  logic        clk_smp_root;
  logic        clk_half;
  logic        hclk_root;
  logic        half_phase;
  logic        rst_smp_sync_n;
  logic        rst_half_n;
  logic        rst_smp_hclk_n;
  logic        hresetn_half_n;
  logic [31:0] time_count;
  logic [7:0]  sts_ebuf_run;

  top_clocks u_clocks (
    .clk_smp        (clk_smp),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .hclk           (hclk),
    .rst_smp_n      (rst_smp_n),
    .hresetn        (hresetn),
    .lane0_run      (sts_ebuf_run[0]),
    .clk_smp_root   (clk_smp_root),
    .clk_half       (clk_half),
    .hclk_root      (hclk_root),
    .half_phase     (half_phase),
    .rst_smp_sync_n (rst_smp_sync_n),
    .rst_half_n     (rst_half_n),
    .rst_smp_hclk_n (rst_smp_hclk_n),
    .hresetn_half_n (hresetn_half_n),
    .time_count     (time_count)
  );

  // lanes
  logic [7:0][1:0]  ctl_mode;
  logic [7:0]       ctl_start;
  logic [7:0][4:0]  ctl_half_m1;
  logic [7:0][1:0]  ctl_window_m2;
  logic [7:0][4:0]  ctl_symbols_m1;
  logic [7:0][61:0] ctl_code;
  logic [7:0]       ctl_align;
  logic [7:0][2:0]  ctl_shift;
  logic [7:0][4:0]  ctl_track_phase;
  logic [7:0][4:0]  ctl_track_offset;
  logic [7:0]       ctl_tap_valid;
  logic [7:0][4:0]  ctl_tap_phase;
  logic [7:0][4:0]  ctl_tap_offset;
  logic [7:0]       ctl_err_clear;
  logic [7:0][95:0] str_data;
  logic [7:0]       str_valid;
  logic [7:0]       trk_valid;
  logic [7:0][15:0] trk_early;
  logic [7:0][15:0] trk_late;
  logic [7:0][15:0] trk_prompt_i;
  logic [7:0][15:0] trk_prompt_q;
  logic [7:0]       sts_ebuf_error;
  logic [7:0][7:0]  lane_scan;

  // Each lane's scan clock is its own clk_smp branch, so that its ADC side shifts on the
  // same clock edge as its sample side.
  acq_lane u_lane0 (
    .clk_smp          (clk_smp_root),
    .clk_adc          (clk_adc0),
    .scan_clk         (clk_smp_root),
    .rst_smp_n        (rst_smp_sync_n),
    .half_phase       (half_phase),
    .adc_data         (adc0_data),
    .ctl_mode         (ctl_mode[0]),
    .ctl_start        (ctl_start[0]),
    .ctl_half_m1      (ctl_half_m1[0]),
    .ctl_window_m2    (ctl_window_m2[0]),
    .ctl_symbols_m1   (ctl_symbols_m1[0]),
    .ctl_code         (ctl_code[0]),
    .ctl_align        (ctl_align[0]),
    .ctl_shift        (ctl_shift[0]),
    .ctl_track_phase  (ctl_track_phase[0]),
    .ctl_track_offset (ctl_track_offset[0]),
    .ctl_tap_valid    (ctl_tap_valid[0]),
    .ctl_tap_phase    (ctl_tap_phase[0]),
    .ctl_tap_offset   (ctl_tap_offset[0]),
    .ctl_err_clear    (ctl_err_clear[0]),
    .str_data         (str_data[0]),
    .str_valid        (str_valid[0]),
    .trk_valid        (trk_valid[0]),
    .trk_early        (trk_early[0]),
    .trk_late         (trk_late[0]),
    .trk_prompt_i     (trk_prompt_i[0]),
    .trk_prompt_q     (trk_prompt_q[0]),
    .sts_ebuf_run     (sts_ebuf_run[0]),
    .sts_ebuf_error   (sts_ebuf_error[0]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (lane_scan[0])
  );

  acq_lane u_lane1 (
    .clk_smp          (clk_smp_root),
    .clk_adc          (clk_adc1),
    .scan_clk         (clk_smp_root),
    .rst_smp_n        (rst_smp_sync_n),
    .half_phase       (half_phase),
    .adc_data         (adc1_data),
    .ctl_mode         (ctl_mode[1]),
    .ctl_start        (ctl_start[1]),
    .ctl_half_m1      (ctl_half_m1[1]),
    .ctl_window_m2    (ctl_window_m2[1]),
    .ctl_symbols_m1   (ctl_symbols_m1[1]),
    .ctl_code         (ctl_code[1]),
    .ctl_align        (ctl_align[1]),
    .ctl_shift        (ctl_shift[1]),
    .ctl_track_phase  (ctl_track_phase[1]),
    .ctl_track_offset (ctl_track_offset[1]),
    .ctl_tap_valid    (ctl_tap_valid[1]),
    .ctl_tap_phase    (ctl_tap_phase[1]),
    .ctl_tap_offset   (ctl_tap_offset[1]),
    .ctl_err_clear    (ctl_err_clear[1]),
    .str_data         (str_data[1]),
    .str_valid        (str_valid[1]),
    .trk_valid        (trk_valid[1]),
    .trk_early        (trk_early[1]),
    .trk_late         (trk_late[1]),
    .trk_prompt_i     (trk_prompt_i[1]),
    .trk_prompt_q     (trk_prompt_q[1]),
    .sts_ebuf_run     (sts_ebuf_run[1]),
    .sts_ebuf_error   (sts_ebuf_error[1]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (lane_scan[0]),
    .scan_out         (lane_scan[1])
  );

  acq_lane u_lane2 (
    .clk_smp          (clk_smp_root),
    .clk_adc          (clk_adc2),
    .scan_clk         (clk_smp_root),
    .rst_smp_n        (rst_smp_sync_n),
    .half_phase       (half_phase),
    .adc_data         (adc2_data),
    .ctl_mode         (ctl_mode[2]),
    .ctl_start        (ctl_start[2]),
    .ctl_half_m1      (ctl_half_m1[2]),
    .ctl_window_m2    (ctl_window_m2[2]),
    .ctl_symbols_m1   (ctl_symbols_m1[2]),
    .ctl_code         (ctl_code[2]),
    .ctl_align        (ctl_align[2]),
    .ctl_shift        (ctl_shift[2]),
    .ctl_track_phase  (ctl_track_phase[2]),
    .ctl_track_offset (ctl_track_offset[2]),
    .ctl_tap_valid    (ctl_tap_valid[2]),
    .ctl_tap_phase    (ctl_tap_phase[2]),
    .ctl_tap_offset   (ctl_tap_offset[2]),
    .ctl_err_clear    (ctl_err_clear[2]),
    .str_data         (str_data[2]),
    .str_valid        (str_valid[2]),
    .trk_valid        (trk_valid[2]),
    .trk_early        (trk_early[2]),
    .trk_late         (trk_late[2]),
    .trk_prompt_i     (trk_prompt_i[2]),
    .trk_prompt_q     (trk_prompt_q[2]),
    .sts_ebuf_run     (sts_ebuf_run[2]),
    .sts_ebuf_error   (sts_ebuf_error[2]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (lane_scan[1]),
    .scan_out         (lane_scan[2])
  );

  acq_lane u_lane3 (
    .clk_smp          (clk_smp_root),
    .clk_adc          (clk_adc3),
    .scan_clk         (clk_smp_root),
    .rst_smp_n        (rst_smp_sync_n),
    .half_phase       (half_phase),
    .adc_data         (adc3_data),
    .ctl_mode         (ctl_mode[3]),
    .ctl_start        (ctl_start[3]),
    .ctl_half_m1      (ctl_half_m1[3]),
    .ctl_window_m2    (ctl_window_m2[3]),
    .ctl_symbols_m1   (ctl_symbols_m1[3]),
    .ctl_code         (ctl_code[3]),
    .ctl_align        (ctl_align[3]),
    .ctl_shift        (ctl_shift[3]),
    .ctl_track_phase  (ctl_track_phase[3]),
    .ctl_track_offset (ctl_track_offset[3]),
    .ctl_tap_valid    (ctl_tap_valid[3]),
    .ctl_tap_phase    (ctl_tap_phase[3]),
    .ctl_tap_offset   (ctl_tap_offset[3]),
    .ctl_err_clear    (ctl_err_clear[3]),
    .str_data         (str_data[3]),
    .str_valid        (str_valid[3]),
    .trk_valid        (trk_valid[3]),
    .trk_early        (trk_early[3]),
    .trk_late         (trk_late[3]),
    .trk_prompt_i     (trk_prompt_i[3]),
    .trk_prompt_q     (trk_prompt_q[3]),
    .sts_ebuf_run     (sts_ebuf_run[3]),
    .sts_ebuf_error   (sts_ebuf_error[3]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (lane_scan[2]),
    .scan_out         (lane_scan[3])
  );

  acq_lane u_lane4 (
    .clk_smp          (clk_smp_root),
    .clk_adc          (clk_adc4),
    .scan_clk         (clk_smp_root),
    .rst_smp_n        (rst_smp_sync_n),
    .half_phase       (half_phase),
    .adc_data         (adc4_data),
    .ctl_mode         (ctl_mode[4]),
    .ctl_start        (ctl_start[4]),
    .ctl_half_m1      (ctl_half_m1[4]),
    .ctl_window_m2    (ctl_window_m2[4]),
    .ctl_symbols_m1   (ctl_symbols_m1[4]),
    .ctl_code         (ctl_code[4]),
    .ctl_align        (ctl_align[4]),
    .ctl_shift        (ctl_shift[4]),
    .ctl_track_phase  (ctl_track_phase[4]),
    .ctl_track_offset (ctl_track_offset[4]),
    .ctl_tap_valid    (ctl_tap_valid[4]),
    .ctl_tap_phase    (ctl_tap_phase[4]),
    .ctl_tap_offset   (ctl_tap_offset[4]),
    .ctl_err_clear    (ctl_err_clear[4]),
    .str_data         (str_data[4]),
    .str_valid        (str_valid[4]),
    .trk_valid        (trk_valid[4]),
    .trk_early        (trk_early[4]),
    .trk_late         (trk_late[4]),
    .trk_prompt_i     (trk_prompt_i[4]),
    .trk_prompt_q     (trk_prompt_q[4]),
    .sts_ebuf_run     (sts_ebuf_run[4]),
    .sts_ebuf_error   (sts_ebuf_error[4]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (lane_scan[3]),
    .scan_out         (lane_scan[4])
  );

  acq_lane u_lane5 (
    .clk_smp          (clk_smp_root),
    .clk_adc          (clk_adc5),
    .scan_clk         (clk_smp_root),
    .rst_smp_n        (rst_smp_sync_n),
    .half_phase       (half_phase),
    .adc_data         (adc5_data),
    .ctl_mode         (ctl_mode[5]),
    .ctl_start        (ctl_start[5]),
    .ctl_half_m1      (ctl_half_m1[5]),
    .ctl_window_m2    (ctl_window_m2[5]),
    .ctl_symbols_m1   (ctl_symbols_m1[5]),
    .ctl_code         (ctl_code[5]),
    .ctl_align        (ctl_align[5]),
    .ctl_shift        (ctl_shift[5]),
    .ctl_track_phase  (ctl_track_phase[5]),
    .ctl_track_offset (ctl_track_offset[5]),
    .ctl_tap_valid    (ctl_tap_valid[5]),
    .ctl_tap_phase    (ctl_tap_phase[5]),
    .ctl_tap_offset   (ctl_tap_offset[5]),
    .ctl_err_clear    (ctl_err_clear[5]),
    .str_data         (str_data[5]),
    .str_valid        (str_valid[5]),
    .trk_valid        (trk_valid[5]),
    .trk_early        (trk_early[5]),
    .trk_late         (trk_late[5]),
    .trk_prompt_i     (trk_prompt_i[5]),
    .trk_prompt_q     (trk_prompt_q[5]),
    .sts_ebuf_run     (sts_ebuf_run[5]),
    .sts_ebuf_error   (sts_ebuf_error[5]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (lane_scan[4]),
    .scan_out         (lane_scan[5])
  );

  acq_lane u_lane6 (
    .clk_smp          (clk_smp_root),
    .clk_adc          (clk_adc6),
    .scan_clk         (clk_smp_root),
    .rst_smp_n        (rst_smp_sync_n),
    .half_phase       (half_phase),
    .adc_data         (adc6_data),
    .ctl_mode         (ctl_mode[6]),
    .ctl_start        (ctl_start[6]),
    .ctl_half_m1      (ctl_half_m1[6]),
    .ctl_window_m2    (ctl_window_m2[6]),
    .ctl_symbols_m1   (ctl_symbols_m1[6]),
    .ctl_code         (ctl_code[6]),
    .ctl_align        (ctl_align[6]),
    .ctl_shift        (ctl_shift[6]),
    .ctl_track_phase  (ctl_track_phase[6]),
    .ctl_track_offset (ctl_track_offset[6]),
    .ctl_tap_valid    (ctl_tap_valid[6]),
    .ctl_tap_phase    (ctl_tap_phase[6]),
    .ctl_tap_offset   (ctl_tap_offset[6]),
    .ctl_err_clear    (ctl_err_clear[6]),
    .str_data         (str_data[6]),
    .str_valid        (str_valid[6]),
    .trk_valid        (trk_valid[6]),
    .trk_early        (trk_early[6]),
    .trk_late         (trk_late[6]),
    .trk_prompt_i     (trk_prompt_i[6]),
    .trk_prompt_q     (trk_prompt_q[6]),
    .sts_ebuf_run     (sts_ebuf_run[6]),
    .sts_ebuf_error   (sts_ebuf_error[6]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (lane_scan[5]),
    .scan_out         (lane_scan[6])
  );

  acq_lane u_lane7 (
    .clk_smp          (clk_smp_root),
    .clk_adc          (clk_adc7),
    .scan_clk         (clk_smp_root),
    .rst_smp_n        (rst_smp_sync_n),
    .half_phase       (half_phase),
    .adc_data         (adc7_data),
    .ctl_mode         (ctl_mode[7]),
    .ctl_start        (ctl_start[7]),
    .ctl_half_m1      (ctl_half_m1[7]),
    .ctl_window_m2    (ctl_window_m2[7]),
    .ctl_symbols_m1   (ctl_symbols_m1[7]),
    .ctl_code         (ctl_code[7]),
    .ctl_align        (ctl_align[7]),
    .ctl_shift        (ctl_shift[7]),
    .ctl_track_phase  (ctl_track_phase[7]),
    .ctl_track_offset (ctl_track_offset[7]),
    .ctl_tap_valid    (ctl_tap_valid[7]),
    .ctl_tap_phase    (ctl_tap_phase[7]),
    .ctl_tap_offset   (ctl_tap_offset[7]),
    .ctl_err_clear    (ctl_err_clear[7]),
    .str_data         (str_data[7]),
    .str_valid        (str_valid[7]),
    .trk_valid        (trk_valid[7]),
    .trk_early        (trk_early[7]),
    .trk_late         (trk_late[7]),
    .trk_prompt_i     (trk_prompt_i[7]),
    .trk_prompt_q     (trk_prompt_q[7]),
    .sts_ebuf_run     (sts_ebuf_run[7]),
    .sts_ebuf_error   (sts_ebuf_error[7]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (lane_scan[6]),
    .scan_out         (lane_scan[7])
  );

  // capture and control stage
  logic [7:0][95:0] stream_data;
  logic             stream_valid;
  logic             track_valid;
  logic [7:0][15:0] track_early;
  logic [7:0][15:0] track_late;
  logic [7:0][15:0] track_prompt_i;
  logic [7:0][15:0] track_prompt_q;
  logic [7:0]       ebuf_run;
  logic [7:0]       ebuf_error;
  logic [1:0]       lane_mode;
  logic             lane_start;
  logic [4:0]       half_m1;
  logic [1:0]       window_m2;
  logic [4:0]       symbols_m1;
  logic [61:0]      code;
  logic [7:0]       align;
  logic [2:0]       lane_shift;
  logic [4:0]       track_phase;
  logic [4:0]       track_offset;
  logic             tap_valid;
  logic [4:0]       tap_phase;
  logic [4:0]       tap_offset;
  logic [7:0]       err_clear;

  top_capture u_capture (
    .clk              (clk_half),
    .rst_n            (rst_half_n),
    .str_data         (str_data),
    .str_valid        (str_valid),
    .trk_valid        (trk_valid),
    .trk_early        (trk_early),
    .trk_late         (trk_late),
    .trk_prompt_i     (trk_prompt_i),
    .trk_prompt_q     (trk_prompt_q),
    .sts_ebuf_run     (sts_ebuf_run),
    .sts_ebuf_error   (sts_ebuf_error),
    .stream_data      (stream_data),
    .stream_valid     (stream_valid),
    .track_valid      (track_valid),
    .track_early      (track_early),
    .track_late       (track_late),
    .track_prompt_i   (track_prompt_i),
    .track_prompt_q   (track_prompt_q),
    .ebuf_run         (ebuf_run),
    .ebuf_error       (ebuf_error),
    .mode             (lane_mode),
    .start            (lane_start),
    .half_m1          (half_m1),
    .window_m2        (window_m2),
    .symbols_m1       (symbols_m1),
    .code             (code),
    .align            (align),
    .shift            (lane_shift),
    .track_phase      (track_phase),
    .track_offset     (track_offset),
    .tap_valid        (tap_valid),
    .tap_phase        (tap_phase),
    .tap_offset       (tap_offset),
    .err_clear        (err_clear),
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
    .ctl_err_clear    (ctl_err_clear)
  );

  // sequencer
  logic [2:0]  state;
  logic        search_launch;
  logic        readout_start;
  logic        readout_active;
  logic        profile_busy;
  logic        abort;
  logic        snapshot_start;
  logic        search_begin;
  logic        track_begin;
  logic        track_active;
  logic        event_done;
  logic        event_detect;
  logic        event_lost;
  logic        event_snap_skipped;
  logic        start_request;
  logic        stop_request;
  logic        snap_release;
  logic        auto_restart;
  logic        track_enable;
  logic        profile_done;
  logic        result_valid;
  logic        result_detected;
  logic        snapshot_done;
  logic        snapshot_held;
  logic        lost;
  logic [16:0] search_cycles;
  logic [15:0] readout_cycles;

  top_seq u_seq (
    .clk                (clk_half),
    .rst_n              (rst_half_n),
    .start_request      (start_request),
    .stop_request       (stop_request),
    .auto_restart       (auto_restart),
    .track_enable       (track_enable),
    .half_m1            (half_m1),
    .symbols_m1         (symbols_m1),
    .profile_done       (profile_done),
    .result_valid       (result_valid),
    .result_detected    (result_detected),
    .snapshot_done      (snapshot_done),
    .snapshot_held      (snapshot_held),
    .lost               (lost),
    .stream_valid       (stream_valid),
    .state              (state),
    .lane_mode          (lane_mode),
    .lane_start         (lane_start),
    .search_launch      (search_launch),
    .readout_start      (readout_start),
    .readout_active     (readout_active),
    .profile_busy       (profile_busy),
    .abort              (abort),
    .snapshot_start     (snapshot_start),
    .search_begin       (search_begin),
    .track_begin        (track_begin),
    .track_active       (track_active),
    .event_done         (event_done),
    .event_detect       (event_detect),
    .event_lost         (event_lost),
    .event_snap_skipped (event_snap_skipped),
    .search_cycles      (search_cycles),
    .readout_cycles     (readout_cycles)
  );

  // energy profile
  logic [31:0] energy_sum;
  logic [18:0] peak_energy;
  logic [9:0]  peak_index;
  logic [4:0]  peak_phase;
  logic [4:0]  peak_offset;
  logic        fetch_valid;
  logic [4:0]  fetch_phase;
  logic [4:0]  fetch_offset;
  logic        fetch_data_valid;
  logic        profile_read;
  logic [4:0]  profile_phase;
  logic [4:0]  profile_offset;
  logic        profile_data_valid;
  logic [31:0] profile_data;

  top_energy u_energy (
    .clk              (clk_half),
    .rst_n            (rst_half_n),
    .readout_start    (readout_start),
    .readout_active   (readout_active),
    .half_m1          (half_m1),
    .word_valid       (stream_valid),
    .word_data        (stream_data),
    .profile_done     (profile_done),
    .energy_sum       (energy_sum),
    .peak_energy      (peak_energy),
    .peak_index       (peak_index),
    .peak_phase       (peak_phase),
    .peak_offset      (peak_offset),
    .fetch_valid      (fetch_valid),
    .fetch_phase      (fetch_phase),
    .fetch_offset     (fetch_offset),
    .fetch_data_valid (fetch_data_valid),
    .bus_read         (profile_read),
    .bus_phase        (profile_phase),
    .bus_offset       (profile_offset),
    .bus_data_valid   (profile_data_valid),
    .read_data        (profile_data)
  );

  // detection and result ports
  logic [2:0]  search_shift;
  logic [7:0]  threshold1;
  logic [7:0]  threshold2;
  logic [31:0] noise;
  logic [9:0]  result_index;
  logic [4:0]  result_phase;
  logic [4:0]  result_offset;
  logic [18:0] result_energy;
  logic [18:0] result_left;
  logic [18:0] result_right;
  logic        track_update;
  logic [9:0]  track_index;
  logic [2:0]  track_shift;
  logic [19:0] track_energy;
  logic [18:0] track_early_sum;
  logic [18:0] track_late_sum;

  top_detect u_detect (
    .clk              (clk_half),
    .rst_n            (rst_half_n),
    .start            (profile_done),
    .abort            (abort),
    .energy_sum       (energy_sum),
    .peak_energy      (peak_energy),
    .peak_index       (peak_index),
    .peak_phase       (peak_phase),
    .peak_offset      (peak_offset),
    .half_m1          (half_m1),
    .threshold1       (threshold1),
    .threshold2       (threshold2),
    .search_shift     (search_shift),
    .fetch_valid      (fetch_valid),
    .fetch_phase      (fetch_phase),
    .fetch_offset     (fetch_offset),
    .fetch_data_valid (fetch_data_valid),
    .fetch_data       (profile_data),
    .result_valid     (result_valid),
    .result_detected  (result_detected),
    .noise            (noise),
    .result_index     (result_index),
    .result_phase     (result_phase),
    .result_offset    (result_offset),
    .result_energy    (result_energy),
    .result_left      (result_left),
    .result_right     (result_right),
    .track_update     (track_update),
    .track_index      (track_index),
    .track_shift      (track_shift),
    .track_energy     (track_energy),
    .track_early      (track_early_sum),
    .track_late       (track_late_sum),
    .toa_valid        (toa_valid),
    .toa_index        (toa_index),
    .toa_energy       (toa_energy),
    .toa_early        (toa_early),
    .toa_late         (toa_late),
    .toa_shift        (toa_shift),
    .toa_phase        (toa_phase)
  );

  // snapshot
  logic        snapshot_ready;
  logic        snapshot_busy;
  logic        snapshot_read;
  logic [5:0]  snapshot_tap;
  logic [2:0]  snapshot_lane;
  logic        snapshot_data_valid;
  logic [31:0] snapshot_data;

  top_snapshot u_snapshot (
    .clk            (clk_half),
    .rst_n          (rst_half_n),
    .start          (snapshot_start),
    .abort          (abort),
    .release_hold   (snap_release),
    .peak_phase     (result_phase),
    .peak_offset    (result_offset),
    .half_m1        (half_m1),
    .word_valid     (stream_valid),
    .word_data      (stream_data),
    .tap_valid      (tap_valid),
    .tap_phase      (tap_phase),
    .tap_offset     (tap_offset),
    .done           (snapshot_done),
    .ready_event    (snapshot_ready),
    .held           (snapshot_held),
    .busy           (snapshot_busy),
    .bus_read       (snapshot_read),
    .bus_tap        (snapshot_tap),
    .bus_lane       (snapshot_lane),
    .bus_data_valid (snapshot_data_valid),
    .bus_data       (snapshot_data)
  );

  // tracking loop
  logic [7:0]  gain_p;
  logic [7:0]  gain_i;
  logic [19:0] loss_level;
  logic [3:0]  loss_count;
  logic [15:0] loop_position;
  logic [15:0] loop_frequency;

  top_loop u_loop (
    .clk            (clk_half),
    .rst_n          (rst_half_n),
    .search_begin   (search_begin),
    .track_begin    (track_begin),
    .track_active   (track_active),
    .start_phase    (result_phase),
    .start_offset   (result_offset),
    .start_index    (result_index),
    .search_shift   (search_shift),
    .half_m1        (half_m1),
    .gain_p         (gain_p),
    .gain_i         (gain_i),
    .loss_level     (loss_level),
    .loss_count     (loss_count),
    .symbol_valid   (track_valid),
    .early          (track_early),
    .late           (track_late),
    .prompt_i       (track_prompt_i),
    .prompt_q       (track_prompt_q),
    .lane_shift     (lane_shift),
    .track_phase    (track_phase),
    .track_offset   (track_offset),
    .track_index    (track_index),
    .track_shift    (track_shift),
    .update         (track_update),
    .update_energy  (track_energy),
    .update_early   (track_early_sum),
    .update_late    (track_late_sum),
    .lost           (lost),
    .position       (loop_position),
    .frequency      (loop_frequency)
  );

  // bus and registers
  top_regs u_regs (
    .hclk                (hclk_root),
    .hresetn             (hresetn),
    .rst_smp_hclk_n      (rst_smp_hclk_n),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .clk                 (clk_half),
    .rst_n               (rst_half_n),
    .hresetn_half_n      (hresetn_half_n),
    .start_request       (start_request),
    .stop_request        (stop_request),
    .snap_release        (snap_release),
    .auto_restart        (auto_restart),
    .track_enable        (track_enable),
    .half_m1             (half_m1),
    .window_m2           (window_m2),
    .symbols_m1          (symbols_m1),
    .search_shift        (search_shift),
    .code                (code),
    .threshold1          (threshold1),
    .threshold2          (threshold2),
    .loss_count          (loss_count),
    .gain_p              (gain_p),
    .gain_i              (gain_i),
    .loss_level          (loss_level),
    .align               (align),
    .err_clear           (err_clear),
    .irq                 (irq),
    .state               (state),
    .search_launch       (search_launch),
    .result_valid        (result_valid),
    .result_detected     (result_detected),
    .snapshot_held       (snapshot_held),
    .ebuf_run            (ebuf_run),
    .ebuf_error          (ebuf_error),
    .event_done          (event_done),
    .event_detect        (event_detect),
    .event_lost          (event_lost),
    .event_snap_skipped  (event_snap_skipped),
    .event_snap_ready    (snapshot_ready),
    .noise               (noise),
    .peak_index          (result_index),
    .peak_phase          (result_phase),
    .peak_offset         (result_offset),
    .peak_energy         (result_energy),
    .peak_left           (result_left),
    .peak_right          (result_right),
    .track_index         (track_index),
    .track_shift         (track_shift),
    .track_phase         (track_phase),
    .track_offset        (track_offset),
    .loop_position       (loop_position),
    .loop_frequency      (loop_frequency),
    .time_count          (time_count),
    .search_cycles       (search_cycles),
    .readout_cycles      (readout_cycles),
    .profile_busy        (profile_busy),
    .profile_read        (profile_read),
    .profile_phase       (profile_phase),
    .profile_offset      (profile_offset),
    .profile_data_valid  (profile_data_valid),
    .profile_data        (profile_data),
    .snapshot_busy       (snapshot_busy),
    .snapshot_read       (snapshot_read),
    .snapshot_tap        (snapshot_tap),
    .snapshot_lane       (snapshot_lane),
    .snapshot_data_valid (snapshot_data_valid),
    .snapshot_data       (snapshot_data)
  );

endmodule
