# H8 lane views and settings: release 1.0's, with the 128x64 memory

source flow/h8/release_stage.tcl
release_stage flow/acq_lane/setup.tcl {fakeregfile_64x64 fakeregfile_128x64}

# floorplan
# The width at which the top, with eight lanes and channels of 10 um at 56%,
# comes to 3:1 (scripts/h8_outline.tcl on the first H8 synthesis)
set lane_width 47.9
