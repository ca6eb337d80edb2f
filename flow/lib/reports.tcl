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
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}
              && ![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]} {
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

# Clock arrival at register leaves and at the given pins, per clock and corner
proc report_clock_latency_summary {file pins} {
  set out [open $file w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach clock [all_clocks] {
      set times {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} {
          continue
        }
        set arrival [pin_clock_arrival $pin $clock $corner]
        if {$arrival ne ""} {
          lappend times $arrival
        }
      }
      if {![llength $times]} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "%-4s %-10s leaves %5d  min %6.1f  mean %6.1f  max %6.1f" $corner \
        [get_name $clock] [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
      foreach pin $pins {
        set arrival [pin_clock_arrival $pin $clock $corner]
        if {$arrival ne ""} {
          puts $out [format "%-4s %-10s   %-40s %6.1f  ahead %6.1f" $corner [get_name $clock] \
            [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
        }
      }
    }
  }
  close $out
}

# Late rising arrival of a clock at a pin, in ps, or empty
proc pin_clock_arrival {pin clock corner} {
  set head "([get_name $clock] ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}
