# H8 top shift-mode hold repair: release 1.0's top script with H8's settings

source flow/h8/release_stage.tcl
release_stage flow/acq_top/shift.tcl {acq_top acq_top_h8}
