# Top of release 1.2: release 1.0's settings, and the margin of the hold round on its
# routed wires

source $::env(GRADE_SETUP)

# Release 1.0's flow repairs hold only before routing. With the mended lanes the routed
# top missed hold at FF in shift mode by 3.3 ps at an AHB input (hwdata[16]), so a round
# at FF on the extracted wires follows routing, with G13's margin.
set routed_hold_margin 6
