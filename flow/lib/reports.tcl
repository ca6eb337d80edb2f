# Stage summaries: worst setup slack per clock against the stage's share of
# the period, hold, area and cells

proc report_stage_summary {file stage share} {
  set out [open $file w]
  puts $out "stage $stage"
  puts $out [format "%-10s %8s %9s %9s  %s" clock period setup target "worst endpoint"]
  set missed 0
  set names {}
  foreach clock [all_clocks] {
    lappend names [get_name $clock]
  }
  foreach clock [lsort $names] {
    set period [get_property [get_clocks $clock] period]
    set path [lindex [find_timing_paths -path_group $clock -path_delay max -sort_by_slack] 0]
    if {$path eq ""} {
      puts $out [format "%-10s %8.1f %9s" $clock $period "no path"]
      continue
    }
    set slack [get_property $path slack]
    set target [expr {-$share * $period}]
    set verdict [expr {$slack >= $target ? "met" : "missed"}]
    if {$slack < $target} {
      incr missed
    }
    puts $out [format "%-10s %8.1f %9.1f %9.1f  %s (%s)" $clock $period $slack $target \
      [get_full_name [get_property $path endpoint]] $verdict]
  }
  puts $out "setup tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
  puts $out "hold worst [sta::format_time [sta::worst_slack_cmd min] 1],\
    tns [sta::format_time [sta::total_negative_slack_cmd min] 1]"

  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts $out [format "cells %d, cell area %.1f um2, macros %.1f um2, core %.1f um2, utilisation %.1f%%" \
    $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $out [format "cell density outside the macros %.1f%%" \
    [expr {100 * $cell_area / ($core_area - $macro_area)}]]
  close $out

  set handle [open $file]
  puts -nonewline [read $handle]
  close $handle
  return $missed
}
