# G13 top route: release 1.0's top script with G13's settings

source flow/h8/release_stage.tcl
release_stage flow/acq_top/route.tcl {acq_top acq_top_g13}
