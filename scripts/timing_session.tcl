# Timing session of one level at one corner, for the report scripts

source scripts/report_common.tcl

set level [require_env LEVEL]
set corner [env_or CORNER SS]
set mode [env_or MODE func]
set database [require_file [require_env ODB] database]

# Level names
# A grade of its own gives its lane and top names in LANE and TOP, and may time
# them with the release's constraints, named by a stem for each level.
set lane_name [env_or LANE acq_lane]
set top_name [env_or TOP acq_top]
if {$level eq $lane_name} {
  set role lane
  set constraint_stem [env_or LANE_CONSTRAINT_STEM constraints/$level]
} elseif {$level eq $top_name} {
  set role top
  set constraint_stem [env_or TOP_CONSTRAINT_STEM constraints/$level]
} else {
  puts "FAIL unknown level $level (lane $lane_name, top $top_name)"
  exit 1
}
set sdc [require_file [env_or SDC ${constraint_stem}_$mode.sdc] constraints]
set spef [env_or SPEF ""]
if {$spef ne ""} {
  require_file $spef parasitics
}
set report_dir [require_env REPORT_DIR]
file mkdir $report_dir

# Views
# Memories come from the level's design description. The top's list also
# names the lane and the lane's own memories, which the abstract covers.
source flow/lib/kit.tcl
if {$role eq "lane"} {
  read_kit $corner [design_macros $level]
} else {
  set in_lane [concat $lane_name [design_macros $lane_name]]
  set memories {}
  foreach name [design_macros $level] {
    if {$name ni $in_lane} {
      lappend memories $name
    }
  }
  set lane_abstract [env_or LANE_ABSTRACT build/$lane_name/abstract]
  read_kit $corner $memories \
    [list [require_file $lane_abstract/$lane_name.lef "lane abstract"] \
    [require_file $lane_abstract/${lane_name}_$corner.lib "lane timing view"]]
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
