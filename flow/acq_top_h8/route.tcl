# H8 top routing: release 1.0's top script with H8's settings

source flow/h8/release_stage.tcl
release_stage flow/acq_top/route.tcl {acq_top acq_top_h8}
