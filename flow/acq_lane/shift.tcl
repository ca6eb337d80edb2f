# Lane shift mode: hold repair under the shift constraints, at SS and FF.
# A session times one mode, so the functional repair stays in cts.tcl and
# route.tcl and this stage sees only the scan clock.

set corner {SS FF}
source flow/acq_lane/setup.tcl

read_db $build_dir/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
kit_wire_values
set_wire_rc -clock -layer $clock_wire_layer
kit_dont_use free

set reports $build_dir/reports
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 10 -format end > $reports/3_shift_hold_before.rpt
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/3_shift_hold.rpt
report_cell_usage > $reports/3_shift_cells.rpt
report_stage_summary $reports/3_shift_summary.rpt shift $placed_setup_share

write_db $build_dir/3_shift.odb
