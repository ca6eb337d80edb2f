# G13 lane abstract: release 1.0's lane script with G13's settings

source flow/h8/release_stage.tcl
release_stage flow/acq_lane/abstract.tcl {acq_lane acq_lane_g13}
