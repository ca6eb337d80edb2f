# G13 release 1.2 lane: G13's lane settings for the routed round, with the
# port buffers held in its repairs

source flow/acq_lane_g13/setup.tcl

# The hold step pads endpoints that meet hold narrowly at FF, the one corner
# loaded. In the first build of release 1.2 it swapped ctl_align's input
# buffer, which drives 9.6 fF of wire, for an HB1xp67, and left
# u_ctrl/align 37.9 ps short of setup at SS. Port buffers keep their cells
# here, and the padding goes on the paths behind them.
if {[info commands g13_round_repair_timing] eq ""} {
  rename repair_timing g13_round_repair_timing
  proc repair_timing {args} {
    set ports [get_cells -quiet -regexp {(input|output)[0-9]+|port_.*}]
    if {[llength $ports]} {
      set_dont_touch $ports
    }
    puts "hold: [llength $ports] port buffers held"
    uplevel 1 [list g13_round_repair_timing {*}$args]
    if {[llength $ports]} {
      unset_dont_touch $ports
    }
  }
}
