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

# Constraints
# With the tree in, the constraints' port delays count from the mean leaf arrival.
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# Parasitics
kit_wire_values
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set session_head [list "level $level, corner $corner, mode $mode" "database $database" \
  "constraints $sdc" "parasitics $parasitics" \
  [format "clock tree %s (widest clock net %d register clock pins)" \
    [expr {$clock_tree ? "built" : "absent"}] $widest_clock_net]]
