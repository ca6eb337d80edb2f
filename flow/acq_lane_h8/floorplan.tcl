# H8 lane floorplan: outline, memories, taps, power grid, pins and scan flops

source flow/acq_lane_h8/setup.tcl

read_verilog $::env(NETLIST)
link_design acq_lane_h8
read_sdc $::env(SDC)

set block [ord::get_db_block]
set site [find_site $site_name]

# Outline. The width comes from the top's row of lanes, and the height from
# the cells after scan and the memories at the planned utilisation.
set cell_area 0.0
set memory_area 0.0
set memories [instances_of $memory_master]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne "" && $twin ne "NULL"} {
    set master $twin
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set core_area [expr {($cell_area + $memory_area) / $utilisation}]
set sites [expr {int(floor(($lane_width - 2 * $core_margin) / $site_width))}]
set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]
puts [format "outline: cells %.1f um2 after scan, memories %.1f um2, core %.1f um2 (%d rows of %d sites)" \
  $cell_area $memory_area $core_area $rows $sites]

initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_margin
kit_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# Memories
# Two columns of two against the west and east core edges, the west one
# mirrored, so that both pin edges face the one central strip that holds the
# accumulator. u_mem0 and u_mem1 stand in the west column.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set memory_width [microns [[[lindex $memories 0] getMaster] getWidth]]
set memory_height [microns [[[lindex $memories 0] getMaster] getHeight]]
set column_height [expr {2 * $memory_height + $memory_stack_gap}]
set column_y [snap [expr {($core_y0 + $core_y1 - $column_height) / 2}] $macro_grid up]
# The east column stands half an M5 pitch off the track grid, as the mirrored
# west one does, so that its pins are reached from M5 outside the macro. On
# the grid the access vias fall in the end-of-line keep-out of the macro's M4
# supply bars, which end 0.024 um from its pins.
set columns [list \
  [snap $core_x0 $macro_grid up] MY \
  [expr {[snap [expr {$core_x1 - $memory_width}] $macro_grid down] - $macro_grid / 2}] R0]
set first 0
foreach {column_x orientation} $columns {
  place_macro_column [lrange $memories $first [expr {$first + 1}]] $column_x $column_y $orientation \
    $macro_grid $memory_stack_gap
  incr first 2
}

# Taps. Rows stop short of the memories by the halo, and no row piece is
# left between a memory and the core edge. Row ends are snapped to the site
# grid, so the hold strips keep a site clear of the end caps.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y
set tap_width [microns [[[ord::get_db] findMaster $tap_master] getWidth]]
pin_edge_strips $memories $hold_strip_width $hold_strip_density \
  [expr {$row_halo_x + $tap_width + $site_width}]

# Power grid. M1 rails, doubled on M2, tie into M5 straps, which cross the
# memories' M4 supply bars, and M6 straps above them are the lane's supply
# pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid lane -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset [expr {$m6_pitch / 2}]
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
define_pdn_grid -name memories -macro -cells $memory_master -voltage_domains CORE \
  -halo [list $row_halo_x $row_halo_y]
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

# Pins. ADC pins at the south, everything towards the top at the north with
# clk_smp in the middle, and each scan chain's input and output at the height
# of its band on the west and east edges.
set die_width [microns [[$block getDieArea] xMax]]
set middle [expr {$die_width / 2}]
place_edge_pin clk_adc bottom $pin_layer_across $middle
place_edge_pins [ports_matching {adc_data*}] bottom $pin_layer_across \
  [expr {$middle - $adc_pin_span - 1}] [expr {$middle - 1}]
place_edge_pin clk_smp top $pin_layer_across $middle
place_edge_pins [ports_matching {rst_smp_n half_phase scan_clk scan_mode scan_en ctl_*}] \
  top $pin_layer_across $edge_keep [expr {$middle - 1}]
place_edge_pins [ports_matching {str_* trk_* sts_*}] \
  top $pin_layer_across [expr {$middle + 1}] [expr {$die_width - $edge_keep}]
set chains [llength [ports_matching {scan_in*}]]
set index 0
foreach input [ports_matching {scan_in*}] output [ports_matching {scan_out*}] {
  set at [expr {$core_y0 + ($index + 0.5) * ($core_y1 - $core_y0) / $chains}]
  place_edge_pin $input left $pin_layer_along $at
  place_edge_pin $output right $pin_layer_along $at
  incr index
}

# Scan flops
scan_swap scan_en
global_connect

# Check and save
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
report_design_area
write_db $build_dir/1_floorplan.odb
