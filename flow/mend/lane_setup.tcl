# Lane of release 1.2 or H8 release 1.1: its grade's settings, and the margin of the
# hold round on its routed wires

source $::env(GRADE_SETUP)

# The round repairs hold at FF in shift mode, where the pointer of the elastic buffer
# runs on scan_clk at both ends through trees of different insertion, and then in
# functional mode. The routing stage's setup repair may take away the buffers that the
# shift stage put there.
set routed_hold_margin 3
