# Top floorplan: outline, lanes, memories, taps, power grid, pins and scan flops

source flow/acq_top/setup.tcl

read_verilog $::env(NETLIST)
link_design acq_top
read_sdc $::env(SDC)

set block [ord::get_db_block]
set site [find_site $site_name]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# Outline. The lanes count as blocks: the top's cells after scan, its
# memories and the eight lane outlines fill the core at the planned
# utilisation. The lane row and its channels set the width, and the height
# follows from the area.
set lanes [instances_of $lane_master]
set lane_width [microns [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [microns [[[lindex $lanes 0] getMaster] getHeight]]
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne "" && $twin ne "NULL"} {
    set master $twin
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set lane_pitch [snap [expr {$lane_width + $lane_channel}] $block_grid up]
set row_width [expr {([llength $lanes] - 1) * $lane_pitch + $lane_width}]
set sites [expr {int(ceil(($row_width + $block_grid) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_area [expr {($cell_area + $block_area) / $utilisation}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
puts [format "outline: cells %.1f um2 after scan, lanes and memories %.1f um2, core %.1f um2\
  (%.1f x %.1f um, %.2f:1), channels %.2f um" $cell_area $block_area $core_area \
  $core_width $core_height [expr {$core_width / $core_height}] [expr {$lane_pitch - $lane_width}]]

initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_margin
kit_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]

# Lanes. One row along the south edge, above a band of rows for the ADC
# port buffers, all in the same orientation so that every chain runs west to
# east through them. Their corners lie on a grid common to the M5 and M6
# tracks of lane and top.
set lane_x [snap $core_x0 $block_grid up]
set lane_y [snap [expr {$core_y0 + $south_band}] $block_grid up]
foreach lane $lanes {
  place_macro -macro_name [$lane getName] -location [list $lane_x $lane_y] -orientation R0 -exact
  $lane setPlacementStatus FIRM
  set lane_x [expr {$lane_x + $lane_pitch}]
}
set strip_height [expr {$core_y1 - $lane_y - $lane_height}]
puts [format "strip: %.1f um above the lanes" $strip_height]

# Memories. They stand against the north edge in the middle of the strip,
# the profile banks in pairs either side of the centre with their pins towards
# it and the snapshot memory east of them, with a row of logic at each pin
# edge.
set profile [instances_of [lindex $memory_masters 0]]
set snapshot [instances_of [lindex $memory_masters 1]]
set half [expr {[llength $profile] / 2}]
set placement {}
foreach inst [lrange $profile 0 [expr {$half - 1}]] {
  lappend placement $inst MY
}
foreach inst [concat [lrange $profile $half end] $snapshot] {
  lappend placement $inst R0
}
set offsets {}
set x 0.0
set previous ""
foreach {inst orientation} $placement {
  if {$previous ne ""} {
    set x [expr {$x + ($previous eq "MY" && $orientation eq "R0" ? 2 : 1) * $memory_gap}]
  }
  lappend offsets $x
  set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
  set previous $orientation
}
set cluster_x [expr {($core_x0 + $core_x1 - $x) / 2}]
foreach {inst orientation} $placement offset $offsets {
  set master [$inst getMaster]
  set at_x [snap [expr {$cluster_x + $offset}] $macro_grid up]
  set at_y [snap [expr {$core_y1 - [microns [$master getHeight]]}] $macro_grid down]
  place_macro -macro_name [$inst getName] -location [list $at_x $at_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
set memories [concat $profile $snapshot]
foreach inst $memories {
  if {[microns [[$inst getMaster] getHeight]] + 2 * $row_halo_y > $strip_height} {
    error "floorplan: [$inst getName] does not fit in the strip of $strip_height um"
  }
}

# Taps. Rows run through the channels between lanes, so the wires that
# cross them (scan, clock branches) can be buffered there.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y
set tap_width [microns [[[ord::get_db] findMaster $tap_master] getWidth]]
pin_edge_strips $memories $hold_strip_width $hold_strip_density \
  [expr {$row_halo_x + $tap_width + $site_width}]

# Power grid. The top's rows take M1 and M2 rails with M5 and M6 straps as
# in the lane. M7 straps cross everything and meet the lanes' M6 supply pins,
# and M8 and M9 carry the supply from the bumps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [expr {$m7_pitch / 2}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {$m8_pitch / 2}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset [expr {$m9_pitch / 2}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 cuts at pdngen's own pitch break the kit's cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
# The strip's M5 and M6 straps keep clear of the lanes' edge shapes and side pins.
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE \
  -halo $lane_grid_halo
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name memories -macro -cells $memory_masters -voltage_domains CORE \
  -halo [list $row_halo_x $row_halo_y]
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

# Pins. Each lane's ADC ports lie right under its own ADC pins, and the
# sample clock and reset enter at the south centre, in the channel between the
# middle two lanes. AHB, results and test ports are on the north edge.
set die_width [microns [[$block getDieArea] xMax]]
proc lane_pin_x {lane pin} {
  set box [[[$lane getMaster] findMTerm $pin] getBBox]
  expr {[microns [lindex [$lane getLocation] 0]] + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}
}
set index 0
foreach lane $lanes {
  place_edge_pin clk_adc$index bottom $pin_layer_across [lane_pin_x $lane clk_adc]
  place_edge_pins [ports_matching [list adc${index}_data*]] bottom $pin_layer_across \
    [expr {[lane_pin_x $lane {adc_data[0]}] - 0.5}] [expr {[lane_pin_x $lane {adc_data[7]}] + 0.5}]
  incr index
}
set west_middle [lindex $lanes [expr {[llength $lanes] / 2 - 1}]]
set east_middle [lindex $lanes [expr {[llength $lanes] / 2}]]
set channel_centre [expr {([microns [[$west_middle getBBox] xMax]] + [microns [[$east_middle getBBox] xMin]]) / 2}]
place_edge_pin clk_smp bottom $pin_layer_across $channel_centre
place_edge_pin rst_smp_n bottom $pin_layer_across [expr {$channel_centre + 2}]

# scan_en reaches every lane and most flops, so it enters in the middle.
set quarter [expr {$die_width / 4}]
place_edge_pin scan_en top $pin_layer_across [expr {$die_width / 2}]
place_edge_pins [ports_matching {scan_in* scan_out* scan_clk scan_mode}] top $pin_layer_across \
  $edge_keep [expr {$quarter - 1}]
place_edge_pins [ports_matching {hclk hresetn h*}] top $pin_layer_across \
  [expr {$quarter + 1}] [expr {3 * $quarter - 1}]
place_edge_pins [ports_matching {toa_* irq}] top $pin_layer_across \
  [expr {3 * $quarter + 1}] [expr {$die_width - $edge_keep}]

# Scan flops
scan_swap scan_en
global_connect

# Check and save
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
report_design_area
write_db $build_dir/1_floorplan.odb
