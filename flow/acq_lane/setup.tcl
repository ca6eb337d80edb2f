# Lane views and settings, by stage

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

set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
read_kit $corner fakeregfile_64x64

# floorplan
set utilisation 0.56
set site_name asap7sc7p5t
set core_margin 1.08
set south_band 2.16
set north_band 11.88
set memory_master fakeregfile_64x64
set macro_grid 0.048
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
