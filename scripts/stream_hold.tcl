# Hold of the lanes' stream into the top's capture registers, in the flat design (ps)

# Settings
# Each can be set from the environment under its upper-case name.
proc setting {name default} {
  set variable [string toupper $name]
  set ::setting($name) [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}
setting hold_slack_min 0
setting listed_below 10
setting stream_lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
setting stream_capture {u_capture/*}
setting stream_launch clk_smp
setting stream_listed 10

source scripts/report_common.tcl

set corner [env_or CORNER FF]
set mode [env_or MODE func]
# A grade of its own names its levels in LANE and TOP, and may time them with
# the release's constraints.
set lane_name [env_or LANE acq_lane]
set top_name [env_or TOP acq_top]
set top_netlist [require_file [require_env TOP_NETLIST] "top netlist"]
set lane_netlist [require_file [require_env LANE_NETLIST] "lane netlist"]
set top_spef [require_file [require_env TOP_SPEF] "top parasitics"]
set lane_spef [require_file [require_env LANE_SPEF] "lane parasitics"]
set sdc [require_file [env_or SDC [env_or TOP_CONSTRAINT_STEM constraints/$top_name]_$mode.sdc] constraints]
set report_dir [require_env REPORT_DIR]
file mkdir $report_dir
set name stream_hold_$corner

# Flat design
# Loaded as the flat timing loads it: the lanes as their routed netlist, and
# each level's parasitics for its own instances.
set memories [design_macros $lane_name]
foreach macro [design_macros $top_name] {
  if {$macro ne $lane_name && $macro ni $memories} {
    lappend memories $macro
  }
}
source flow/lib/kit.tcl
read_kit $corner $memories
read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier $top_name

set lanes [get_cells -quiet $setting(stream_lanes)]
if {[llength $lanes] != [llength $setting(stream_lanes)]} {
  puts "FAIL [llength $lanes] of the lanes $setting(stream_lanes) found in the flat design"
  exit 1
}
foreach lane $lanes {
  if {![llength [get_cells -quiet [get_full_name $lane]/*]]} {
    puts "FAIL [get_full_name $lane] has no cells of the lane's netlist"
    exit 1
  }
}

read_timer_settings
read_spef $top_spef
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $lane_spef
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Stream paths
set stream [stream_path_args $setting(stream_lanes) $setting(stream_capture) $setting(stream_launch)]
if {![llength $stream]} {
  puts "FAIL no lane output or no D pin of $setting(stream_capture) in the flat design"
  exit 1
}
set paths [find_timing_paths -path_delay min {*}$stream -group_path_count 10000000 \
  -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  puts "FAIL no hold path from the lanes into $setting(stream_capture)"
  exit 1
}

set checked 0
set below 0
set worst 0.0
set ends {}
set lane_worst {}
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  if {[dict exists $ends $end]} {
    continue
  }
  dict set ends $end 1
  set slack [get_property $path slack]
  if {[incr checked] == 1 || $slack < $worst} {
    set worst $slack
  }
  if {$slack < $setting(listed_below)} {
    incr below
  }
  set lane [lindex [split [get_full_name [get_property $path startpoint]] /] 0]
  if {![dict exists $lane_worst $lane] || $slack < [lindex [dict get $lane_worst $lane] 0]} {
    dict set lane_worst $lane [list $slack $end]
  }
}

# Reports
# The detailed paths go to the JSON as the timer writes them, in seconds.
set report_args [list -path_delay min {*}$stream -group_path_count $setting(stream_listed) \
  -endpoint_path_count 1 -sort_by_slack]
set verdict [expr {$worst < $setting(hold_slack_min) ? "FAIL" : "PASS"}]
set head [list "lane stream hold, corner $corner, mode $mode, flat design" \
  "top netlist $top_netlist" "lane netlist $lane_netlist" "top parasitics $top_spef" \
  "lane parasitics $lane_spef" "constraints $sdc" \
  [format "endpoints %d, below %s ps %d, worst %.2f" $checked $setting(listed_below) $below $worst]]
foreach lane [lsort [dict keys $lane_worst]] {
  lassign [dict get $lane_worst $lane] slack end
  lappend head [format "  %-8s %8.2f  %s" $lane $slack $end]
}
if {$verdict eq "FAIL"} {
  lappend head [format "FAIL stream hold slack %.2f, at least %s wanted" $worst $setting(hold_slack_min)]
}
lappend head "stream hold $verdict"

set out [open $report_dir/$name.rpt w]
puts $out [join $head \n]
close $out
report_checks {*}$report_args -format full_clock_expanded >> $report_dir/$name.rpt

set lane_items {}
foreach lane [lsort [dict keys $lane_worst]] {
  lassign [dict get $lane_worst $lane] slack end
  lappend lane_items [format {"%s": {"worst": %.2f, "endpoint": "%s"}} $lane $slack $end]
}
with_output_to_variable text [list report_checks {*}$report_args -format json]
set checks [string trim $text]
set out [open $report_dir/$name.json w]
puts $out [format {{"view": "flat", "corner": "%s", "mode": "%s", "top_netlist": "%s", "lane_netlist": "%s", "top_parasitics": "%s", "lane_parasitics": "%s", "constraints": "%s", "capture": "%s", "launch": "%s", "listed_below": %s, "endpoints": %d, "below": %d, "worst": %.2f, "lanes": {%s}, "pass": %s, "paths": %s}} \
  $corner $mode $top_netlist $lane_netlist $top_spef $lane_spef $sdc $setting(stream_capture) \
  $setting(stream_launch) $setting(listed_below) $checked $below $worst [join $lane_items ", "] \
  [expr {$verdict eq "PASS" ? "true" : "false"}] $checks]
close $out

puts [join $head \n]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
