# Lane abstract: LEF and the timing view of one corner (CORNER)

source flow/acq_lane/setup.tcl

set abstract_dir $build_dir/abstract
file mkdir $abstract_dir
# latest stage
set database ""
foreach stage {5_eco 4_route 3_cts 2_place} {
  if {$database eq "" && [file exists $build_dir/$stage.odb]} {
    set database $build_dir/$stage.odb
  }
}
if {$database eq ""} {
  error "abstract: no placed database in $build_dir"
}
puts "abstract: $corner from $database"
read_db $database
# The constraints leave out the driving cells for a view, which would count
# them into every arc; the parent adds its own.
set ::timing_views 1
read_sdc $::env(SDC)
kit_wire_values

if {[file rootname [file tail $database]] in {4_route 5_eco}} {
  extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
if {[file rootname [file tail $database]] ne "2_place"} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name acq_lane_$corner -cell_name acq_lane \
  $abstract_dir/acq_lane_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/acq_lane.lef
}
