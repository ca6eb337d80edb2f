# Read margin of the lane's elastic buffer at one corner, functional mode (ps)

# Settings
# Each can be set from the environment under its upper-case name.
proc setting {name default} {
  set variable [string toupper $name]
  set ::setting($name) [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}
setting sample_clock clk_smp
setting adc_clock clk_adc
setting pointer_launch {u_ebuf/write_gray*}
setting pointer_capture {u_ebuf/u_pointer_sync/stage1*}
setting pointer_capture_fall {u_ebuf/u_pointer_sync_fall/stage1*}
setting entry_launch {u_ebuf/entry_data* u_ebuf/entry_lap*}
setting read_register {u_ebuf/read_data* u_ebuf/read_lap_good*}
# Left empty, the limit is a quarter of the clk_smp period.
setting ebuf_clearance_min ""

source scripts/timing_session.tcl

set name ebuf_margin_$corner
file delete -force $report_dir/$name.json
set lines $session_head
set faults {}

proc fault {text} {
  lappend ::lines "FAIL $text"
  lappend ::faults $text
}

set incomplete 0

proc missing {text} {
  fault $text
  set ::incomplete 1
}

proc finish_report {} {
  set verdict [expr {[llength $::faults] ? "FAIL" : "PASS"}]
  lappend ::lines "ebuf margin $verdict"
  set out [open $::report_dir/$::name.rpt w]
  puts $out [join $::lines \n]
  close $out
  puts [join $::lines \n]
}

# A measurement with a group of paths missing writes no JSON, so that no
# figure can stand in for a path that was not found.
proc stop {} {
  finish_report
  exit 1
}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

if {!$clock_tree} {
  fault "no clock tree in $database, so the clock latencies can't be measured"
  stop
}

# Clocks and limit
foreach clock [list $setting(sample_clock) $setting(adc_clock)] {
  if {![llength [get_clocks -quiet $clock]]} {
    fault "no clock $clock in $sdc"
    stop
  }
}
set period [get_property [get_clocks $setting(sample_clock)] period]
if {$setting(ebuf_clearance_min) eq ""} {
  set limit [expr {$period / 4.0}]
  set limit_rule "a quarter of the $setting(sample_clock) period"
} else {
  set limit $setting(ebuf_clearance_min)
  set limit_rule "EBUF_CLEARANCE_MIN"
}
lappend lines [format "%s period %.1f, clearance limit %.1f (%s)" $setting(sample_clock) $period $limit $limit_rule]

# Registers
proc cells_of {patterns what} {
  set found {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
      missing "no $what cell matches $pattern"
    }
    set found [concat $found $cells]
  }
  return $found
}

set pointer_launch [cells_of $setting(pointer_launch) "pointer launch"]
set pointer_capture [cells_of $setting(pointer_capture) "pointer synchronizer"]
set entry_launch [cells_of $setting(entry_launch) "entry"]
set read_register [cells_of $setting(read_register) "read register"]
if {$incomplete} {
  stop
}

# Pointer bound
# The clearance from the rewrite holds for later layouts only while the
# sign-off keeps the pointer path under a bound of its own, so a pointer path
# that only the period bounds fails.
set pointer_bound 0.0
set pointer_bound_slack ""
foreach end [find_timing_paths -path_delay max -from $pointer_launch -to $pointer_capture \
    -group_path_count 10000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $end endpoint]]
  if {![$end is_path_delay]} {
    fault "pointer path into $endpoint has no max-delay bound in $sdc"
    continue
  }
  set bound [ps [$end target_clk_time]]
  set pointer_bound [expr {max($pointer_bound, $bound)}]
  set slack [get_property $end slack]
  if {$pointer_bound_slack eq "" || $slack < $pointer_bound_slack} {
    set pointer_bound_slack $slack
  }
  if {$bound >= $period} {
    fault [format "pointer path into %s is bounded to %.1f, not under the period" $endpoint $bound]
  }
}
if {$pointer_bound_slack eq ""} {
  lappend lines "pointer bound in the constraints: none"
} else {
  lappend lines [format "pointer bound in the constraints %.1f, worst slack against it %.1f" $pointer_bound \
    $pointer_bound_slack]
}

# Clock latencies
# The crossing's exceptions are taken out of this session, so that every path
# is timed from its own clock edge through the propagated trees, late against
# early as in a setup check and early against late as in a hold check.
unset_path_exceptions -from [get_clocks $setting(adc_clock)] -to [get_clocks $setting(sample_clock)]
unset_path_exceptions -from $pointer_launch \
  -to [concat $pointer_capture [get_cells -quiet $setting(pointer_capture_fall)]]

proc clock_arrival {pin clock side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] && $name eq $clock} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {![llength $found]} {
    return ""
  }
  ps [expr {$side eq "max" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
}

# One path as {arrival launch data capture check startpoint endpoint}, where
# arrival is launch + data - capture + check. The check is the capture flop's
# setup, or its hold taken off, or given by the caller.
proc path_figures {end side {check ""}} {
  set start [get_property $end startpoint]
  set pins [[$end path] pins]
  set at [lsearch -exact $pins $start]
  if {$at < 0} {
    return ""
  }
  set clock_pin [lindex $pins [expr {$at + 1}]]
  set clock [get_name [get_property $end startpoint_clock]]
  set launch_arrival [clock_arrival $clock_pin $clock $side]
  if {$launch_arrival eq ""} {
    return ""
  }
  set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  set launch [expr {$launch_arrival - $edge}]
  set data [expr {[ps [$end data_arrival_time]] - $launch_arrival}]
  set capture [expr {[ps [$end target_clk_arrival]] - [ps [$end target_clk_time]]}]
  if {$check eq ""} {
    set check [ps [$end margin]]
    if {[$end check_role] eq "hold"} {
      set check [expr {-$check}]
    }
  }
  list [expr {$launch + $data - $capture + $check}] $launch $data $capture $check \
    [get_full_name $start] [get_full_name [get_property $end endpoint]]
}

# Worst path into each capture register. Side max gives the latest arrival
# against a setup check, and min the earliest against a hold check.
proc group_paths {what launch capture side} {
  set figures {}
  set reached {}
  foreach end [find_timing_paths -path_delay $side -from $launch -to $capture \
      -group_path_count 10000 -endpoint_path_count 1] {
    if {![$end is_check]} {
      missing "$what path into [get_full_name [get_property $end endpoint]] is still under an exception"
      continue
    }
    set path [path_figures $end $side]
    if {$path eq ""} {
      missing "$what path from [get_full_name [get_property $end startpoint]] has no launch clock arrival"
      continue
    }
    lappend figures $path
    dict set reached [get_full_name [get_cells -of_objects [get_property $end endpoint]]] 1
  }
  foreach cell $capture {
    if {![dict exists $reached [get_full_name $cell]]} {
      missing "no [expr {$side eq "max" ? "latest" : "earliest"}] $what path into [get_full_name $cell]"
    }
  }
  return $figures
}

# The pointer's earliest arrival counts against the setup of the first stage,
# since the stage takes the new pointer at an edge only once it arrives a setup
# time ahead. Each transition takes the setup time of its own.
proc pointer_earliest {launch capture} {
  set figures {}
  foreach cell $capture {
    set data_pin {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        set data_pin $pin
      }
    }
    foreach transition {rise fall} {
      set early [lindex [find_timing_paths -path_delay min -from $launch -${transition}_to $data_pin] 0]
      set late [lindex [find_timing_paths -path_delay max -from $launch -${transition}_to $data_pin] 0]
      if {$early eq "" || $late eq ""} {
        continue
      }
      if {![$early is_check] || ![$late is_check]} {
        missing "pointer path into [get_full_name $cell] is still under an exception"
        continue
      }
      set path [path_figures $early min [ps [$late margin]]]
      if {$path ne ""} {
        lappend figures $path
      }
    }
  }
  return $figures
}

proc extreme {figures side} {
  set sorted [lsort -real -index 0 $figures]
  expr {$side eq "max" ? [lindex $sorted end] : [lindex $sorted 0]}
}

set pointer_late [group_paths pointer $pointer_launch $pointer_capture max]
set pointer_early [pointer_earliest $pointer_launch $pointer_capture]
set entry_late [group_paths entry $entry_launch $read_register max]
set entry_early [group_paths entry $entry_launch $read_register min]
foreach {what figures} [list "latest pointer" $pointer_late "earliest pointer" $pointer_early \
    "latest entry" $entry_late "earliest entry" $entry_early] {
  if {![llength $figures]} {
    missing "no $what path found"
  }
}
if {[llength $pointer_early] < 2 * [llength $pointer_capture]} {
  missing "[llength $pointer_early] earliest pointer paths of [expr {2 * [llength $pointer_capture]}]\
    (rising and falling into each stage)"
}
if {$incomplete} {
  stop
}

set pointer_worst [extreme $pointer_late max]
set pointer_best [extreme $pointer_early min]
set entry_worst [extreme $entry_late max]
set entry_best [extreme $entry_early min]

# Skew of the read register's clock against the first stage's, at each side
proc latencies {figures} {
  lmap path $figures { lindex $path 3 }
}
set skew {}
foreach {side stage read} [list early [latencies $pointer_late] [latencies $entry_late] \
    late [latencies $pointer_early] [latencies $entry_early]] {
  dict set skew $side [list \
    [expr {[tcl::mathfunc::min {*}$read] - [tcl::mathfunc::max {*}$stage]}] \
    [expr {[tcl::mathfunc::max {*}$read] - [tcl::mathfunc::min {*}$stage]}]]
}

# Clearances
# The first stage takes the pointer of entry k at an edge E1 with E1 - w in
# [pointer arrival, T + pointer arrival), w being the entry's ADC edge. The read
# comes at E1 + 2T and the rewrite at w + 4T.
set from_write [expr {2 * $period + [lindex $pointer_best 0] - [lindex $entry_worst 0]}]
set from_rewrite [expr {$period - [lindex $pointer_worst 0] + [lindex $entry_best 0]}]

# Report
lappend lines "" [format "%-16s %9s %9s %9s %9s %9s  %s" "effective arrival" ps launch data capture check \
  "startpoint -> endpoint"]
foreach {label path} [list "pointer latest" $pointer_worst "pointer earliest" $pointer_best \
    "entry latest" $entry_worst "entry earliest" $entry_best] {
  lassign $path arrival launch data capture check start end
  lappend lines [format "%-16s %9.1f %9.1f %9.1f %9.1f %9.1f  %s -> %s" $label $arrival $launch $data $capture \
    $check $start $end]
}
lappend lines "" [format "read register less first stage, clock latency: early %.1f to %.1f, late %.1f to %.1f" \
  {*}[dict get $skew early] {*}[dict get $skew late]]
lappend lines [format "clearance from the write %.1f (2T + pointer earliest - entry latest)" $from_write]
lappend lines [format "clearance from the rewrite %.1f (T - pointer latest + entry earliest)" $from_rewrite]
foreach {label clearance} [list write $from_write rewrite $from_rewrite] {
  if {$clearance < $limit} {
    fault [format "clearance from the %s %.1f, at least %.1f wanted" $label $clearance $limit]
  }
}
finish_report

proc json_text {text} {
  format {"%s"} [string map {\\ \\\\ \" \\\"} $text]
}

proc arrival_json {path} {
  lassign $path arrival launch data capture check start end
  format {{"arrival": %.2f, "launch_latency": %.2f, "data": %.2f, "capture_latency": %.2f, "check": %.2f, "startpoint": %s, "endpoint": %s}} \
    $arrival $launch $data $capture $check [json_text $start] [json_text $end]
}

proc group_json {late early} {
  format {{"paths": %d, "latest": %s, "earliest": %s}} [expr {[llength $late] + [llength $early]}] \
    [arrival_json [extreme $late max]] [arrival_json [extreme $early min]]
}

set fault_items [lmap text $faults { json_text $text }]
set out [open $report_dir/$name.json w]
puts $out [format {{"level": %s, "corner": %s, "mode": %s, "database": %s, "parasitics": %s, "constraints": %s, "unit": "ps", "period": %.2f, "limit": %.2f, "limit_rule": %s, "pointer_bound": %s, "pointer_bound_slack": %s, "pointer": %s, "entry": %s, "skew": {"early": [%.2f, %.2f], "late": [%.2f, %.2f]}, "clearance": {"write": %.2f, "rewrite": %.2f}, "faults": [%s], "pass": %s}} \
  {*}[lmap text [list $level $corner $mode $database $spef $sdc] { json_text $text }] $period $limit \
  [json_text $limit_rule] \
  {*}[expr {$pointer_bound_slack eq "" ? {null null} : [format "%.2f %.2f" $pointer_bound $pointer_bound_slack]}] \
  [group_json $pointer_late $pointer_early] [group_json $entry_late $entry_early] \
  {*}[dict get $skew early] {*}[dict get $skew late] $from_write $from_rewrite [join $fault_items ", "] \
  [expr {[llength $faults] ? "false" : "true"}]]
close $out
exit [expr {[llength $faults] ? 1 : 0}]
