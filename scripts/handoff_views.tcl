# Top abstract: the timing view of one corner (CORNER), and the LEF with the SS view
#   CORNER, ODB, SPEF, SDC, MACROS, LANE_ABSTRACT, OUT_DIR, WORK_DIR

source scripts/report_common.tcl
source flow/lib/kit.tcl

set corner [require_env CORNER]
set database [require_file [require_env ODB] database]
set spef [require_file [require_env SPEF] parasitics]
set sdc [require_file [require_env SDC] constraints]
set lane_abstract [require_env LANE_ABSTRACT]
set out_dir [require_env OUT_DIR]
set work_dir [require_env WORK_DIR]
file mkdir $out_dir $work_dir

require_file $lane_abstract/acq_lane.lef "lane abstract"
require_file $lane_abstract/acq_lane_$corner.lib "lane timing view"
read_kit $corner [env_or MACROS ""] [list $lane_abstract/acq_lane.lef $lane_abstract/acq_lane_%s.lib]
read_db $database
read_spef $spef

# Constraints without driving cells
# The top's constraints set them unconditionally, so the lines are dropped
# from a copy. A view would count the driver into every arc, and the parent
# adds its own.
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[string index $line end] eq "\\"} {
      error "handoff views: a set_driving_cell line of $sdc goes on to the next line"
    }
    incr dropped
    continue
  }
  lappend kept $line
}
set view_sdc $work_dir/[file rootname [file tail $sdc]]_views.sdc
set file [open $view_sdc w]
puts -nonewline $file [join $kept \n]
close $file
puts "handoff views: $dropped set_driving_cell lines left out of $view_sdc"

set ::timing_views 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name acq_top_$corner -cell_name acq_top $out_dir/acq_top_$corner.lib
puts "handoff views: $out_dir/acq_top_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/acq_top.lef
  puts "handoff views: $out_dir/acq_top.lef"
}
