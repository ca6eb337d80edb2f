# H8 top views and settings: release 1.0's, with H8's lane

source flow/h8/release_stage.tcl
release_stage flow/acq_top/setup.tcl {acq_lane acq_lane_h8}

# power grid
# The bump columns stand at half the H8 lane pitch of 57.984 um.
set bump_pitch_x 28.992
