# Timing session of one level at one corner, for the report scripts

source scripts/report_common.tcl

set level [require_env LEVEL]
set corner [env_or CORNER SS]
set mode [env_or MODE func]
set database [require_file [require_env ODB] database]
set sdc [require_file [env_or SDC constraints/${level}_$mode.sdc] constraints]
set spef [env_or SPEF ""]
if {$spef ne ""} {
  require_file $spef parasitics
}
set report_dir [require_env REPORT_DIR]
file mkdir $report_dir

# Views
source flow/lib/kit.tcl
switch $level {
  acq_lane {
    read_kit $corner fakeregfile_64x64
  }
  acq_top {
    set lane_abstract [env_or LANE_ABSTRACT build/acq_lane/abstract]
    read_kit $corner {fakeram7_256x32 fakeram7_64x256} \
      [list [require_file $lane_abstract/acq_lane.lef "lane abstract"] \
      [require_file $lane_abstract/acq_lane_$corner.lib "lane timing view"]]
  }
  default {
    puts "FAIL unknown level $level"
    exit 1
  }
}
read_db $database

set widest_clock_net [widest_clock_net]
set clock_tree [has_clock_tree $widest_clock_net]

set timer_settings [read_timer_settings]

# Parasitics
# They come ahead of the constraints, so that the port delays count from the
# routed tree, and are read again after them, because a load that the
# constraints set once arrivals were asked for reaches the timer only then.
kit_wire_values
proc read_parasitics {} {
  if {$::spef ne ""} {
    read_spef $::spef
  } else {
    estimate_parasitics -placement
  }
}
read_parasitics
set parasitics [expr {$spef ne "" ? "extracted ($spef)" : "estimated from placement"}]

# Constraints
# With the tree in, the constraints' port delays count from the register
# nearest the mean arrival.
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_constraints $sdc $report_dir/[file rootname [file tail $sdc]]_$corner.sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
read_parasitics

set session_head [list "level $level, corner $corner, mode $mode" "database $database" \
  "constraints $sdc" "parasitics $parasitics" \
  [format "clock tree %s (widest clock net %d register clock pins)" \
    [expr {$clock_tree ? "built" : "absent"}] $widest_clock_net]]
lappend session_head "timer settings $timer_settings"
dict for {clock reference} $port_references {
  lassign $reference pin sinks means off
  lappend session_head [format "port delays on %s count from %s, %.1f ps from the mean of %d register clock pins" \
    $clock $pin $off $sinks]
}
