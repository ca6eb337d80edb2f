rtl/lib/acq_sync.sv
rtl/lib/acq_sync_fall.sv
rtl/lib/acq_reset_sync.sv
rtl/lib/acq_clock_mux.sv
rtl/lib/acq_rf_1r1w.sv
models/fakeregfile_64x64.sv
models/fakeregfile_128x64.sv
rtl/lane/lane_prefix_add.sv
rtl/lane/lane_window_add.sv
rtl/lane/lane_magnitude.sv
rtl/lane/lane_ebuf.sv
rtl/lane/lane_shift.sv
rtl/lane/lane_window.sv
rtl/lane/lane_ctrl.sv
rtl/lane/lane_code.sv
rtl/lane/lane_accum.sv
rtl/lane/lane_track.sv
rtl/lane/lane_stream.sv
rtl/lane/acq_lane.sv
tests/unit/lane/lane_tb.sv
