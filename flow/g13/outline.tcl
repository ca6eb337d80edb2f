# G13 outline: H8's outline script, which solves the lane and the top together
# from both levels' synthesized netlists, with G13's names and memories

source flow/h8/release_stage.tcl
release_stage scripts/h8_outline.tcl {acq_lane_h8 acq_lane_g13 acq_top_h8 acq_top_g13 fakeregfile_128x64 fakeregfile_64x64}
