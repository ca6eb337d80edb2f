# Lane clock tree: clk_smp and clk_adc trees, memories ahead of the
# registers, then setup and hold repair at SS and FF

set corner {SS FF}
source flow/acq_lane/setup.tcl

read_db $build_dir/2_place.odb
read_sdc $::env(SDC)
kit_wire_values
set_wire_rc -clock -layer $clock_wire_layer
kit_dont_use

# Memory clock pins
# Their latency is built as skew, so the tree reaches them earlier than the
# register leaves.
set memory_clocks {}
foreach memory [instances_of $memory_master] {
  foreach pin {wclk rclk} {
    lappend memory_clocks [get_pins [$memory getName]/$pin]
  }
}
set_clock_latency -[expr {$memory_clock_lead}] $memory_clocks

# ADC-side registers
# In shift mode scan_clk reaches them through u_adc_mux while the clk_smp tree
# clocks the rest, so their tree is built as late as the clk_smp leaves. The
# ADC clock is asynchronous in functional use, where the delay costs only
# hold cells on adc_data.
set adc_clocks [all_registers -clock [get_clocks clk_adc] -clock_pins]
set_clock_latency $adc_clock_delay $adc_clocks

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -latency_as_skew
set_propagated_clock [all_clocks]

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Hold, with the delay cells free
kit_dont_use free
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# Reports
set reports $build_dir/reports
estimate_parasitics -placement
report_clock_skew > $reports/3_cts_skew.rpt
report_clock_skew -hold >> $reports/3_cts_skew.rpt
report_clock_latency_summary $reports/3_cts_latency.rpt $memory_clocks
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew fanout} > $reports/3_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/3_cts_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/3_cts_limits.rpt
report_cell_usage > $reports/3_cts_cells.rpt
report_stage_summary $reports/3_cts_summary.rpt cts $placed_setup_share

write_db $build_dir/3_cts.odb
