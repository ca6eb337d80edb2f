# A repair round of the ECO on its routed database, in the mode that SDC gives,
# on the extracted wires: hold repair on what the change touched, then the
# touched nets are routed again. The shift mode needs its own session, as in
# release 1.0's flow, because a session times one mode.

set corner {SS FF}
source flow/acq_top_eco/setup.tcl
source flow/lib/scan.tcl
source flow/acq_top_eco/eco_lib.tcl

foreach name {IN_DB IN_SPEF ADDED OUT_DB OUT_SPEF OUT_ADDED STEP SDC} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set step $::env(STEP)

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
kit_wire_values
set_wire_rc -clock -layer $clock_wire_layer
kit_dont_use free
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach one $corner {
  read_spef -corner $one $::env(IN_SPEF)
}

set block [ord::get_db_block]
set reports $build_dir/reports

set eco_added_names [dict create]
set input [open $::env(ADDED)]
foreach name [split [string trim [read $input]] \n] {
  dict set eco_added_names $name 1
}
close $input
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

report_checks -path_delay min -group_path_count 10 -format end > $reports/${step}_hold_before.rpt

remove_fillers
set places [release_places]
global_route -start_incremental
hold_untouched 1
repair_timing -hold -hold_margin $hold_margin
hold_untouched 0
restore_places $places

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $name
    dict set eco_added_names $name 1
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
puts "eco: $step added [llength $added] cells and resized [llength $resized]"

lock_release_cells 1
detailed_placement
lock_release_cells 0
check_placement
report_moved $places placement

# Only the nets of this round's cells are routed again.
set round_added $eco_added_names
set eco_added_names [dict create]
foreach name $added {
  dict set eco_added_names $name 1
}
set rerouted [unwire_touched $resized]
set eco_added_names $round_added
puts "eco: $step routes [llength $rerouted] nets again"
global_route -end_incremental -congestion_report_file $reports/${step}_congestion.rpt

detailed_route -output_drc $reports/${step}_drc.rpt -droute_end_iter 64
filler_placement $filler_masters
global_connect
check_placement
report_moved $places route

set output [open $::env(OUT_ADDED) w]
puts $output [join [lsort [dict keys $eco_added_names]] \n]
close $output
set output [open $reports/${step}_changes.txt w]
puts $output "added [llength $added]"
puts $output "resized [llength $resized]"
puts $output "rerouted [llength $rerouted]"
close $output

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
foreach one $corner {
  read_spef -corner $one $::env(OUT_SPEF)
}
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/${step}_hold.rpt
report_checks -path_delay max -group_path_count 10 -format end > $reports/${step}_setup.rpt
report_stage_summary $reports/${step}_summary.rpt $step $placed_setup_share
scan_report scan_in scan_out $reports/${step}_scan.rpt

write_db $::env(OUT_DB)
