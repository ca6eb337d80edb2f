# Share of hold buffers and delay cells in the standard-cell area of one level

# Settings
# Each can be set from the environment under its upper-case name.
proc setting {name default} {
  set variable [string toupper $name]
  set ::setting($name) [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}
setting lane_share_max 8.0
setting top_share_max 10.0

source scripts/report_common.tcl

set level [require_env LEVEL]
set database [require_file [require_env ODB] database]
set report_dir [require_env REPORT_DIR]
file mkdir $report_dir
# A grade of its own names its levels in LANE and TOP.
set lane_name [env_or LANE acq_lane]
set top_name [env_or TOP acq_top]
if {$level eq $lane_name} {
  set share_max $setting(lane_share_max)
} elseif {$level eq $top_name} {
  set share_max $setting(top_share_max)
} else {
  puts "FAIL unknown level $level (lane $lane_name, top $top_name)"
  exit 1
}
read_db $database

set lines [list "level $level" "database $database"]
set faults 0

proc finish {} {
  set verdict [expr {$::faults ? "FAIL" : "PASS"}]
  lappend ::lines "hold buffer share $verdict"
  set out [open $::report_dir/hold_buffers.rpt w]
  puts $out [join $::lines \n]
  close $out
  puts [join $::lines \n]
  set out [open $::report_dir/hold_buffers.json w]
  puts $out [format {{"level": "%s", "database": "%s", "cell_area_um2": %.3f, "hold_buffers": %d, "hold_buffer_area_um2": %.3f, "buffers": %d, "buffer_area_um2": %.3f, "delay_cells": %d, "delay_cell_area_um2": %.3f, "repair_delay_cells": %d, "repair_delay_cell_area_um2": %.3f, "share_pct": %.3f, "delay_cell_share_pct": %.3f, "limit_pct": %s, "pass": %s}} \
    $::level $::database $::cell_area $::hold_count $::hold_area $::buffer_count $::buffer_area \
    $::delay_count $::delay_area $::repair_delay_count $::repair_delay_area \
    $::share $::delay_share $::share_max [expr {$::faults ? "false" : "true"}]]
  close $out
  exit [expr {$::faults ? 1 : 0}]
}

set cell_area 0.0
set hold_count 0
set hold_area 0.0
set buffer_count 0
set buffer_area 0.0
set delay_count 0
set delay_area 0.0
set repair_delay_count 0
set repair_delay_area 0.0
set share 0.0
set delay_share 0.0

# Hold repair comes with the clock tree, so a database without one has nothing to count yet.
set widest [widest_clock_net]
if {![has_clock_tree $widest]} {
  lappend lines "FAIL no clock tree in $database (a clock net reaches $widest register clock pins),\
    so hold repair has not run"
  incr faults
  finish
}

# Areas
# Taps, fillers, decaps and blocks are no standard cells of the count.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [string match ENDCAP* [$master getType]]} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set delay_cell [is_delay_cell $inst]
  set hold_buffer [is_hold_buffer $inst]
  if {$delay_cell} {
    incr delay_count
    set delay_area [expr {$delay_area + $area}]
    if {$hold_buffer} {
      incr repair_delay_count
      set repair_delay_area [expr {$repair_delay_area + $area}]
    }
  } elseif {$hold_buffer} {
    incr buffer_count
    set buffer_area [expr {$buffer_area + $area}]
  }
  if {$delay_cell || $hold_buffer} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cell_area == 0} {
  lappend lines "FAIL no standard cell in $database"
  incr faults
  finish
}
set share [expr {100 * $hold_area / $cell_area}]
set delay_share [expr {100 * $delay_area / $cell_area}]

lappend lines [format "standard-cell area %.1f um2" $cell_area] \
  [format "hold buffers and delay cells %d, %.2f um2, %.2f%%" $hold_count $hold_area $share] \
  [format "hold repair's buffers %d, %.2f um2" $buffer_count $buffer_area] \
  [format "delay cells alone %d, %.2f um2, %.2f%%" $delay_count $delay_area $delay_share] \
  [format "delay cells placed by hold repair %d, %.2f um2" $repair_delay_count $repair_delay_area]
if {$share < $share_max} {
  lappend lines [format "ok   hold share %.2f%%, under %s%%" $share $share_max]
} else {
  lappend lines [format "FAIL hold share %.2f%%, not under %s%%" $share $share_max]
  incr faults
}
finish
