# Top placement: scan chains through the lanes, repair and legal placement,
# timed at SS

source flow/acq_top/setup.tcl

read_db $build_dir/1_floorplan.odb
read_sdc $::env(SDC)
kit_wire_values
kit_dont_use

# First placement, for the order of the chains
global_placement -density $place_density

# Each chain crosses the lanes from west to east, then comes back west
# through the strip to the test pins.
set lanes {}
foreach lane [instances_of $lane_master] {
  lappend lanes [list [lindex [$lane getLocation] 0] $lane]
}
set lanes [lmap item [lsort -integer -index 0 $lanes] {lindex $item 1}]
scan_stitch scan_in scan_out $lanes east
global_connect

# Timed placement with the chains in
global_placement -timing_driven -virtual_cts -incremental -density $place_density
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement
global_connect

# Reports
set reports $build_dir/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew fanout} > $reports/2_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/2_place_hold.rpt
report_failing_paths -format tsv -file $reports/2_place_failing.tsv
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/2_place_limits.rpt
report_cell_usage > $reports/2_place_cells.rpt
check_setup -verbose > $reports/2_place_check_setup.rpt
if {![check_routability -report_file $reports/2_place_congestion.rpt]} {
  puts "place: global routing would overflow, see 2_place_congestion.rpt"
}
scan_report scan_in scan_out $reports/2_place_scan.rpt
report_stage_summary $reports/2_place_summary.rpt place $placed_setup_share

write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def
