# Stream and control bits of each lane in the flat netlist: setup, hold and the strip's clock lead (ps)
# Exit 1 when an input or a path is missing, 2 when a slack is negative.

proc fail {message} {
  puts "FAIL stream and control: $message"
  exit 1
}

foreach name {CORNER MODE TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SDC REFERENCES REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SDC REFERENCES} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) is missing"
  }
}
source scripts/report_common.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
set lane_name [env_or LANE acq_lane]
set top_name [env_or TOP acq_top]
set lanes {0 1 2 3 4 5 6 7}
file mkdir [file dirname $report]

# Flat netlist
# Read as the flat timing reads it: each level's parasitics for its own
# instances, and port delays from the register that the top's session chose.
set memories [design_macros $lane_name]
foreach name [design_macros $top_name] {
  if {$name ne $lane_name && $name ni $memories} {
    lappend memories $name
  }
}
source flow/lib/kit.tcl
read_kit $corner $memories
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $top_name
foreach lane $lanes {
  if {![llength [get_cells -quiet u_lane$lane/*]]} {
    fail "u_lane$lane has no cells of the lane's netlist"
  }
}
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path u_lane$lane $::env(LANE_SPEF)
}

set port_references [dict create]
set handle [open $::env(REFERENCES)]
foreach line [split [string trim [read $handle]] \n] {
  if {[llength $line] != 2} {
    fail "unreadable port reference '$line'"
  }
  dict set port_references {*}$line
}
close $handle
proc top_reference {clock} {
  set name [get_name [get_clocks $clock]]
  if {![dict exists $::port_references $name]} {
    fail "no port reference for $name"
  }
  list -clock $name -reference_pin [get_pins [dict get $::port_references $name]]
}
set handle [open $::env(SDC)]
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

# Strip registers
# Capture registers take the lanes' stream, tracking and status outputs, and
# the ctl_* registers launch the control bits. Both stand in u_capture.
set capture_pins {}
set control_clock_pins {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[string match u_capture/* $name] && ![string match u_capture/ctl_* $name]
      && [get_property $pin lib_pin_name] eq "D"} {
    lappend capture_pins $pin
  }
}
foreach pin [all_registers -clock_pins] {
  if {[string match u_capture/ctl_* [get_full_name $pin]]} {
    lappend control_clock_pins $pin
  }
}
if {![llength $capture_pins]} {
  fail "no capture register (u_capture/*, not ctl_*) in the flat netlist"
}
if {![llength $control_clock_pins]} {
  fail "no control register (u_capture/ctl_*) in the flat netlist"
}

# Clock arrival at a register's clock pin on its rising edge, midway between the
# earliest and the latest, for the named clock
proc clock_arrival {pin clock} {
  set values {}
  dict for {key latency} [pin_latency $pin rise 1] {
    if {[lindex $key 0] eq $clock} {
      lappend values [sta::time_sta_ui $latency]
    }
  }
  if {![llength $values]} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc clock_pin_of {pin} {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    return $pin
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other lib_pin_name] eq "CLK"} {
      return $other
    }
  }
  return ""
}

# Worst path per endpoint, with the lead of the top's register over the lane's
# flop on the same path.
proc measure {check args} {
  set ends [find_timing_paths -path_delay $check {*}$args -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set worst ""
  set leads {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
    set launch_pin [clock_pin_of [get_property $end startpoint]]
    set capture_pin [clock_pin_of [get_property $end endpoint]]
    if {$launch_pin eq "" || $capture_pin eq ""} {
      continue
    }
    set launch [clock_arrival $launch_pin [get_name [get_property $end startpoint_clock]]]
    set capture [clock_arrival $capture_pin [get_name [get_property $end endpoint_clock]]]
    if {$launch ne "" && $capture ne ""} {
      lappend leads [list $launch $capture]
    }
  }
  list [llength $ends] $worst $leads
}

set lines {}
set groups {capture {} control {}}
set missed 0
foreach lane $lanes {
  set lane_cell [get_cells u_lane$lane]
  set outputs [get_pins -of_objects $lane_cell -filter "direction == output"]
  set inputs {}
  foreach pin [get_pins -of_objects $lane_cell -filter "direction == input"] {
    if {[string match u_lane$lane/ctl_* [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  if {![llength $inputs]} {
    fail "u_lane$lane has no ctl_* input"
  }

  # Stream
  foreach check {max min} {
    lassign [measure $check -through $outputs -to $capture_pins] count worst leads
    if {!$count} {
      fail "no stream path from u_lane$lane into the capture registers ([expr {$check eq "max" ? "setup" : "hold"}])"
    }
    set figures(stream,$check) $worst
    if {$check eq "max"} {
      foreach pair $leads {
        lassign $pair launch capture
        dict lappend groups capture [expr {$launch - $capture}]
      }
    }
  }

  # Control
  foreach check {max min} {
    lassign [measure $check -from $control_clock_pins -through $inputs] count worst leads
    if {!$count} {
      fail "no control path from u_capture/ctl_* into u_lane$lane ([expr {$check eq "max" ? "setup" : "hold"}])"
    }
    set figures(control,$check) $worst
    if {$check eq "max"} {
      foreach pair $leads {
        lassign $pair launch capture
        dict lappend groups control [expr {$capture - $launch}]
      }
    }
  }

  foreach kind {stream control} {
    lassign $figures($kind,max) setup setup_start setup_end
    lassign $figures($kind,min) hold hold_start hold_end
    lappend lines [format "lane %d %s setup %.1f hold %.1f" $lane $kind $setup $hold]
    lappend lines [format "  setup %s -> %s" $setup_start $setup_end]
    lappend lines [format "  hold %s -> %s" $hold_start $hold_end]
    if {$setup < 0 || $hold < 0} {
      set missed 1
    }
  }
}

# The lead of a group is its clock arrival ahead of the lanes' flops on its
# paths: positive where the strip's clock comes first.
foreach group {capture control} {
  set values [dict get $groups $group]
  if {![llength $values]} {
    fail "no clock arrival measured for the $group registers"
  }
  lappend lines [format "group %s lead min %.1f max %.1f over %d paths" $group \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

set out [open $report w]
puts $out "stream and control, flat $top_name with $lane_name, corner $corner, mode $mode"
puts $out "read top netlist $::env(TOP_NETLIST), parasitics $::env(TOP_SPEF)"
puts $out "read lane netlist $::env(LANE_NETLIST), parasitics $::env(LANE_SPEF) under each lane"
puts $out "read constraints $::env(SDC), timer settings $timer_settings"
puts $out [join $lines \n]
if {$missed} {
  puts $out "FAIL stream and control: negative slack at $corner"
}
close $out
puts [join $lines \n]
exit [expr {$missed ? 2 : 0}]
