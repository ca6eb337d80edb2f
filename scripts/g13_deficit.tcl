# Setup and hold of a routed level or the flat netlist by clock pair and path class (ps)

source scripts/report_common.tcl

set view [require_env VIEW]
set corner [env_or CORNER SS]
set mode [env_or MODE func]
set report [require_env REPORT]
set lane_name [env_or LANE acq_lane]
set top_name [env_or TOP acq_top]
file mkdir [file dirname $report]

# Session
# A level is read as its sign-off reads it, the top with the lane's timing view
# of this corner. The flat netlist is read as the flat timing reads it.
switch $view {
  lane -
  top {
    set ::env(LEVEL) [expr {$view eq "lane" ? $lane_name : $top_name}]
    if {[env_or REPORT_DIR ""] eq ""} {
      set ::env(REPORT_DIR) [file dirname $report]
    }
    source scripts/timing_session.tcl
    set head $session_head
  }
  flat {
    set top_netlist [require_file [require_env TOP_NETLIST] "top netlist"]
    set lane_netlist [require_file [require_env LANE_NETLIST] "lane netlist"]
    set top_spef [require_file [require_env TOP_SPEF] "top parasitics"]
    set lane_spef [require_file [require_env LANE_SPEF] "lane parasitics"]
    set sdc [require_file [require_env SDC] constraints]
    set references [require_file [require_env REFERENCES] "port references"]

    set memories [design_macros $lane_name]
    foreach name [design_macros $top_name] {
      if {$name ne $lane_name && $name ni $memories} {
        lappend memories $name
      }
    }
    source flow/lib/kit.tcl
    read_kit $corner $memories
    read_verilog $lane_netlist
    read_verilog $top_netlist
    link_design -hier $top_name
    foreach index {0 1 2 3 4 5 6 7} {
      if {![llength [get_cells -quiet u_lane$index/*]]} {
        puts "FAIL u_lane$index has no cells of the lane's netlist"
        exit 1
      }
    }

    read_spef $top_spef
    foreach index {0 1 2 3 4 5 6 7} {
      read_spef -path u_lane$index $lane_spef
    }

    # Port delays count from the register that the top's own session chose.
    set port_references [dict create]
    set handle [open $references]
    foreach line [split [string trim [read $handle]] \n] {
      if {[llength $line] != 2} {
        puts "FAIL unreadable port reference '$line' in $references"
        exit 1
      }
      dict set port_references {*}$line
    }
    close $handle
    proc top_reference {clock} {
      set name [get_name [get_clocks $clock]]
      if {![dict exists $::port_references $name]} {
        error "no port reference for $name in $::references"
      }
      list -clock $name -reference_pin [get_pins [dict get $::port_references $name]]
    }
    set handle [open $sdc]
    set text [string map {"\[at_mean_arrival " "\[top_reference "} [read $handle]]
    close $handle
    set copy [file rootname $report].sdc
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle

    set ::clock_tree_built 1
    read_sdc $copy
    set_propagated_clock [all_clocks]
    set timer_settings [read_timer_settings]

    set head [list "flat $top_name with $lane_name, corner $corner, mode $mode" \
      "top netlist $top_netlist" "lane netlist $lane_netlist" \
      "parasitics $top_spef and, under each lane, $lane_spef" "constraints $sdc" \
      "timer settings $timer_settings"]
    dict for {clock pin} $port_references {
      lappend head "port delays on $clock count from $pin"
    }
  }
  default {
    puts "FAIL unknown view $view (lane, top or flat)"
    exit 1
  }
}

# Path classes
# Each endpoint counts once, in the class of its worst path. The first row whose
# start and end patterns both match that path's start and end point wins. In the
# flat netlist a lane's names begin with u_laneN/. Chains and scan_en come first,
# because a chain from a lane into the strip would otherwise count as stream.
set top_units {u_energy/* u_detect/* u_snapshot/* u_loop/* u_seq/* u_regs/*}
set class_rows [list \
  [list scan {*scan_* *scan_lockup*} {*}] \
  [list scan {*} {*/SI */SE *scan_* *scan_lockup*}] \
  [list control {u_capture/ctl_*} {u_lane*}] \
  [list stream {u_lane*} {u_capture/*}] \
  [list adc {adc* *u_ebuf/entry_* *u_ebuf/write_*} {*}] \
  [list adc {*} {*u_ebuf/entry_* *u_ebuf/write_*}] \
  [list accumulator {*u_accum/u_mem*} {*}] \
  [list accumulator {*} {*u_accum/u_mem*}] \
  [list accumulator {*u_accum/*} {*u_accum/*}] \
  [list lane_control {*u_ctrl/*} {*}] \
  [list lane_inputs {ctl_* half_phase} {*}] \
  [list lane_outputs {*} {str_* trk_* sts_*}] \
  [list results {*} {toa_* irq}] \
  [list half_rate $top_units {*}] \
  [list half_rate {*} $top_units] \
  [list other_logic {*u_*} {*}] \
  [list other {*} {*}]]

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc path_class {start end} {
  foreach row $::class_rows {
    lassign $row name starts ends
    if {[matches $starts $start] && [matches $ends $end]} {
      return $name
    }
  }
}

# Endpoints
proc ps {seconds} {
  sta::time_sta_ui $seconds
}

proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}
}

proc port_side {start end} {
  if {[llength [get_ports -quiet $end]]} {
    return " (outputs)"
  }
  if {[llength [get_ports -quiet $start]]} {
    return " (inputs)"
  }
  return ""
}

proc add_slack {table key slack} {
  upvar $table figures
  if {![dict exists $figures $key]} {
    dict set figures $key [list $slack 0.0 0 0]
  }
  lassign [dict get $figures $key] worst negative failing endpoints
  if {$slack < 0} {
    set negative [expr {$negative + $slack}]
    incr failing
  }
  dict set figures $key [list [expr {min($worst, $slack)}] $negative $failing [incr endpoints]]
}

# The unit of a pin: a lane's or the top's first level of hierarchy, and
# "glue" for cells at a level's own top.
proc unit_of {name} {
  set parts [split $name /]
  if {[string match u_lane* [lindex $parts 0]] && [llength $parts] > 2} {
    set parts [lrange $parts 1 end]
    set prefix "[lindex [split $name /] 0]/"
  } else {
    set prefix ""
  }
  expr {[llength $parts] > 2 ? "$prefix[lindex $parts 0]" : "${prefix}glue"}
}

# The stages of a path: each run of pins in one unit with the time spent there.
proc stages {end} {
  set runs {}
  set unit ""
  set before 0.0
  set last 0.0
  foreach point [get_property $end points] {
    # A point of the flat netlist can have no pin to give (seen flat at SS), and is left out.
    if {[catch {get_full_name [get_property $point pin]} pin]} {
      continue
    }
    set arrival [get_property $point arrival]
    set here [unit_of $pin]
    if {$here ne $unit && $unit ne ""} {
      lappend runs [format "%s %.1f" $unit [expr {$last - $before}]]
      set before $last
    }
    set unit $here
    set last $arrival
  }
  lappend runs [format "%s %.1f" $unit [expr {$last - $before}]]
  join $runs " > "
}

set out [open $report w]
puts $out [join $head \n]
puts $out ""
puts $out "classes, first match wins"
foreach row $class_rows {
  lassign $row name starts ends
  puts $out [format "  %-13s from %-48s to %s" $name [join $starts " "] [join $ends " "]]
}

set summary [format "deficit %s %s %s" $view $mode $corner]
foreach {check side} {max setup min hold} {
  set ends [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  set pairs {}
  set classes {}
  set worst_paths {}
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set pair "[clock_name [get_property $end startpoint_clock]] -> [clock_name [get_property $end endpoint_clock]]"
    add_slack pairs "$pair[port_side $start $finish]" $slack
    set class [path_class $start $finish]
    add_slack classes $class $slack
    if {[llength [dict get $classes $class]] && [lindex [dict get $classes $class] 3] <= 3} {
      dict lappend worst_paths $class $end
    }
  }

  if {![llength $ends]} {
    puts $out "\n$side: no constrained endpoint"
    append summary " $side none"
    continue
  }
  set total {}
  foreach end $ends {
    add_slack total all [get_property $end slack]
  }
  lassign [dict get $total all] worst negative failing count
  append summary [format " %s %.1f tns %.1f failing %d of %d" $side $worst $negative $failing $count]

  puts $out "\n$side by clock pair: worst, tns, failing endpoints, endpoints"
  foreach pair [lsort [dict keys $pairs]] {
    lassign [dict get $pairs $pair] worst negative failing count
    puts $out [format "  pair %-40s %9.1f %10.1f %6d %6d" $pair $worst $negative $failing $count]
  }
  puts $out "\n$side by class: worst, tns, failing endpoints, endpoints"
  foreach row $class_rows {
    set class [lindex $row 0]
    if {[dict exists $classes $class] && ![info exists listed($side,$class)]} {
      set listed($side,$class) 1
      lassign [dict get $classes $class] worst negative failing count
      puts $out [format "  class %-14s %9.1f %10.1f %6d %6d" $class $worst $negative $failing $count]
    }
  }
  puts $out "\n$side worst paths of each class: slack, data arrival, required, start, end, stages"
  foreach row $class_rows {
    set class [lindex $row 0]
    if {![dict exists $worst_paths $class] || [info exists shown($side,$class)]} {
      continue
    }
    set shown($side,$class) 1
    foreach end [dict get $worst_paths $class] {
      puts $out [format "  path %s %.1f arrival %.1f required %.1f %s (%s) -> %s (%s)" $class \
        [get_property $end slack] [ps [$end data_arrival_time]] [ps [$end data_required_time]] \
        [get_full_name [get_property $end startpoint]] [clock_name [get_property $end startpoint_clock]] \
        [get_full_name [get_property $end endpoint]] [clock_name [get_property $end endpoint_clock]]]
      puts $out "    stages [stages $end]"
    }
  }
}
puts $out "\n$summary"
close $out

# Full reports of the worst paths of each check
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded >> $report
puts $summary
