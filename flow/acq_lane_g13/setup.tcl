# G13 lane views and settings, by stage

source flow/lib/kit.tcl
source flow/lib/macros.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/reports.tcl

foreach name {BUILD_DIR THREADS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports
set_thread_count $::env(THREADS)

# A stage may name several corners before it sources this file.
if {![info exists corner]} {
  set corner SS
  if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
  }
}
read_kit $corner fakeregfile_64x64

# floorplan
set utilisation 0.56
set site_name asap7sc7p5t
set core_margin 1.08
# The width at which the top, with eight lanes and channels of 10 um at 56%,
# comes to 3:1 (make g13-outline-g13 on G13's first synthesis, run r17)
set lane_width 58.4
set memory_master fakeregfile_64x64
set macro_grid 0.048
# Stacked memories keep their M4 edge shapes a spacing apart, and so do the
# two middle columns, which stand back to back.
set memory_stack_gap 0.08
set memory_back_gap 0.096
set row_halo_x 1.08
set row_halo_y 0.54
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
# Room for five BUFx2 on each of a memory's 142 inputs, at most 30% of the
# strip taken before hold repair.
set hold_strip_width 3.0
set hold_strip_density 30

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.16
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 4.32

# pins
set pin_layer_across M5
set pin_layer_along M6
set adc_pin_span 11.0
set edge_keep 2.0

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_R
set placed_setup_share 0.05

# clock tree
# LVT buffers keep the insertion short. The memories' clock pins are built
# ahead of the registers, so that their read data leaves earlier in the cycle.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 25
set memory_clock_lead 60
set adc_clock_delay 100
# Flat timing reads hold inside a lane a few ps worse than the lane alone, and
# a margin of 5 ps left the scan links at 4 to 7 ps at FF (runs r08 and r09).
set hold_margin 10
# The hold round after routing repairs to this margin. The layout tool's hold
# reading and the sign-off's were compared endpoint by endpoint on run r18's
# routed lane at FF: among the endpoints that the tool reads below 20 ps, the
# tool reads at most 2.3 ps more than the sign-off in either mode, so the round
# repairs to 3 ps (the hold report of G13).
set routed_hold_margin 3
set repair_corners {SS FF}
set report_corners {SS TT FF}

# routing and finish
# Each threshold flavour needs fillers of its own implant.
set filler_masters {}
foreach flavour {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${size}_ASAP7_75t_$flavour
  }
}
