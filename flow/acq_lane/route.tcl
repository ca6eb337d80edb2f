# Lane routing: global route with repair, detailed route, fillers and the
# extracted timing at SS and FF

set corner {SS FF}
source flow/acq_lane/setup.tcl

read_db $build_dir/3_shift.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
kit_wire_values
set_wire_rc -clock -layer $clock_wire_layer
kit_dont_use free
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route, then repair on its wires
set reports $build_dir/reports
global_route -congestion_report_file $reports/4_route_congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/4_route_congestion_after_repair.rpt

# Detailed route
detailed_route -output_drc $reports/4_route_drc.rpt -droute_end_iter 64
# The hold strips' partial blockages have served their purpose, and the
# fillers must close every row so that each n-well reaches a tap.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $filler_masters
global_connect
check_placement

# Extracted timing
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/4_route.spef
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew fanout} > $reports/4_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/4_route_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/4_route_limits.rpt
report_cell_usage > $reports/4_route_cells.rpt
report_stage_summary $reports/4_route_summary.rpt route $placed_setup_share

write_db $build_dir/4_route.odb
