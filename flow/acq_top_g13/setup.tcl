# G13 top views and settings, by stage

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

# The lane comes as its abstract: the LEF and the timing view of this corner.
if {[info exists ::env(LANE_ABSTRACT)]} {
  set lane_abstract $::env(LANE_ABSTRACT)
} else {
  set lane_abstract [file dirname $build_dir]/acq_lane_g13/abstract
}
set lane_views [list $lane_abstract/acq_lane_g13.lef $lane_abstract/acq_lane_g13_%s.lib]
foreach file [list $lane_abstract/acq_lane_g13.lef {*}[lmap one $corner {format $lane_abstract/acq_lane_g13_%s.lib $one}]] {
  if {![file exists $file]} {
    error "lane view $file is missing: run the lane's abstract stage first"
  }
}
read_kit $corner {fakeram7_256x32 fakeram7_64x256} $lane_views

# floorplan
set utilisation 0.56
set site_name asap7sc7p5t
set core_margin 1.08
set lane_master acq_lane_g13
set lane_channel 10.0
set block_grid 0.192
set south_band 4.32
set memory_masters {fakeram7_256x32 fakeram7_64x256}
# Rows narrower than 14 um between two memories would get no tap.
set memory_gap 16.0
set macro_grid 0.048
set row_halo_x 1.08
set row_halo_y 0.54
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
# Room for five BUFx2 on each of the 264 inputs of the snapshot memory, at
# most 30% of the strip taken before hold repair.
set hold_strip_width 3.0
set hold_strip_density 30

# power grid
set rail_width 0.018
set lane_grid_halo {1.0 0.5 1.0 0.5}
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 4.32
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 8.64
# M7 to M9 carry the lanes' current sideways from the bumps. Over the lanes the
# top routes no signal on M7, so its straps take nearly every track there.
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 1.28
# The kit's spacing table asks 1 um beside wires this wide and long.
set m8_width 1.6
set m8_spacing 1.0
set m8_pitch 5.2
set m9_width 1.6
set m9_spacing 1.0
set m9_pitch 5.2
# Bumps: a checkerboard of VDD and VSS over the whole die, pads on the M9 straps.
# The columns stand at half the lane pitch, so that each lane's centre lies
# midway between a VDD and a VSS column.
set bump_columns 16
set bump_rows 5
set bump_pitch_x 34.272
set bump_pad 12.0

# pins
set pin_layer_across M5
set edge_keep 2.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_R
set placed_setup_share 0.05
# Before the trees, an ideal clock reaches a lane's ADC clock pin its view's
# clock insertion early (-132.3 ps at SS, run r19's lane), as if the top's tree
# were to balance the lane's registers against its own. The ADC clocks have no
# other sinks, so the tree only buffers each from its port to its lane's pin
# (22.0 to 26.4 ps at SS in run r19), and the ADC inputs' placed slack was
# 139 ps under the routed one (-93.3 against +46.0). The stages before the
# trees give those pins a latency that puts their clock at this arrival; the
# clock tree stage reads the constraints afresh and builds on propagated
# clocks, so it is gone from there on.
set pretree_adc_pin_arrival 20

# clock tree
# The lanes' views carry their own insertion, so the tree reaches their pins
# earlier than the strip's registers. It left the lanes' register leaves 12
# to 29 ps after the capture flops at SS (run r06), and the tree builds only
# about half of a lead asked of the capture flops (9 to 33 ps with 20, run r07),
# and 40 gave 47 to 63 ps, so they ask for 30 (the 20 to 60 ps that hold on the
# stream wants).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 25
set capture_clock_lead 30
# G13: the control stage that launches the bits to the lanes is a leaf group of
# its own (the design review's R26). Its bits have the period plus this lead
# for setup, and the lanes' port budget allows them to change up to 25 ps
# before the lanes' mean clock edge, which a lead of up to 60 ps built keeps.
set control_clock_lead 50
# A lane pin more than this before the latest lane pin gets a weaker leaf
# buffer, one step of this list at a time.
set lane_pin_window 5
set lane_pin_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
# Flat timing reads hold inside a lane a few ps worse than the lane alone, and
# a margin of 5 ps left the scan links at 4 to 7 ps at FF (runs r08 and r09).
set hold_margin 10
# The hold round after routing repairs to this margin. The layout tool's hold
# reading and the sign-off's were compared endpoint by endpoint on run r19's
# routed top at FF: among the endpoints that the tool reads below 20 ps, the
# tool reads at most 5.5 ps more than the sign-off in either mode (1.3 ps
# below 15 ps), so the round repairs to 6 ps (the hold report of G13).
set routed_hold_margin 6
# The routed round repairs setup first, at SS in functional mode on the routed
# wires (run r18). A level without this setting skips that step.
set routed_setup_repair 1
# Before it, a lane clock pin more than the window ahead of the latest at any
# corner takes the leaf buffer of this list that leaves the pins least spread
# on the routed wires, by the largest spread over SS, TT and FF (run r18 left
# lane 2 16 ps ahead at FF, and run r19, choosing at SS alone, 12.1 ps). The
# list steps in drive and in threshold.
set routed_lane_pin_window 5
set routed_lane_pin_buffers {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_L
  BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_L}
set report_corners {SS TT FF}

# routing and finish
# Each threshold flavour needs fillers of its own implant.
set filler_masters {}
foreach flavour {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${size}_ASAP7_75t_$flavour
  }
}
