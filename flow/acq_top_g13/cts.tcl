# G13 top clock tree: release 1.0's top script, except that the strip's
# capture registers and its control launch registers take leaf groups of
# their own (the design review's R26). At 769 ps one lead for both only moves
# slack between the stream (setup window: the period less the capture lead)
# and the control bits (the period plus their launch lead), so each group asks
# for its own lead: the capture group the 20 to 60 ps that hold on the stream
# wants, the control group one chosen from the control bits' setup and hold.

set corner {SS FF}
source flow/acq_top_g13/setup.tcl

read_db $build_dir/2_place.odb
read_sdc $::env(SDC)
kit_wire_values
set_wire_rc -clock -layer $clock_wire_layer
kit_dont_use

# Capture flops of the lane stream, and the control stage that launches the
# bits to the lanes (u_capture/ctl_*), each group with its own lead
set capture_clocks {}
set control_clocks {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_capture/ctl_* $name]} {
    lappend control_clocks $pin
  } elseif {[string match u_capture/* $name]} {
    lappend capture_clocks $pin
  }
}
if {![llength $capture_clocks]} {
  error "cts: no capture flops found under u_capture"
}
if {![llength $control_clocks]} {
  error "cts: no control launch flops found under u_capture/ctl_*"
}
puts "cts: [llength $capture_clocks] capture flops ask $capture_clock_lead ps of lead,\
  [llength $control_clocks] control flops ask $control_clock_lead ps"
if {$capture_clock_lead > 0} {
  set_clock_latency -$capture_clock_lead $capture_clocks
}
if {$control_clock_lead > 0} {
  set_clock_latency -$control_clock_lead $control_clocks
}

# The lanes' scan_clk pins are off the tree while it is built, since their
# views know no insertion behind them; they join their lanes' branches after.
set lane_scan_nets {}
foreach lane [instances_of $lane_master] {
  set pin [$lane findITerm scan_clk]
  lappend lane_scan_nets $lane [[$pin getNet] getName]
  $pin disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -latency_as_skew
set_propagated_clock [all_clocks]

# Each lane's scan_clk pin joins the net at its clk_smp pin, so that in shift
# mode the lane's ADC side is clocked on the same branch as the rest of it.
# The buffers that served the pins before are left without loads and go.
set block [ord::get_db_block]
foreach {lane old_name} $lane_scan_nets {
  [$lane findITerm scan_clk] connect [[$lane findITerm clk_smp] getNet]
}
foreach old_name [lsort -unique [dict values $lane_scan_nets]] {
  set old_net [$block findNet $old_name]
  while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set old_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy [$block findNet $old_name]
    set old_name [$old_net getName]
  }
}

# Lane pins
# The tree balances the lanes' clock pins only to its skew target. A lane whose
# pin arrives well before the latest one also shortens the lead of its capture
# flops (lanes 2 and 4 came 12 ps early and left 11.8 ps of lead in the first
# build of the 3:1 floorplan). Its own leaf buffer, which drives only its two
# clock pins, steps down in drive until the pin is within the window. A step
# past the latest pin is taken back.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc lane_pin_arrival {name} {
  with_output_to_variable text [list report_arrival -scene SS -digits 3 [lindex [get_pins $name/clk_smp] 0]]
  foreach line [split $text \n] {
    if {[regexp {^\(clk_smp \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return $late
    }
  }
  error "cts: no clk_smp arrival at $name/clk_smp"
}
set arrivals {}
foreach lane [instances_of $lane_master] {
  dict set arrivals [$lane getName] [lane_pin_arrival [$lane getName]]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
dict for {name arrival} $arrivals {
  if {$latest - $arrival <= $lane_pin_window} {
    continue
  }
  set net [[[$block findInst $name] findITerm clk_smp] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength [$net getITerms]] != 3} {
    error "cts: $name/clk_smp is not on a leaf buffer of its own"
  }
  set start [lsearch -exact $lane_pin_buffers [[$driver getMaster] getName]]
  if {$start < 0} {
    error "cts: $name/clk_smp is driven by [[$driver getMaster] getName], which is not in lane_pin_buffers"
  }
  set before [[$driver getMaster] getName]
  foreach master [lrange $lane_pin_buffers [expr {$start + 1}] end] {
    set previous [[$driver getMaster] getName]
    replace_cell [$driver getName] $master
    estimate_parasitics -placement
    set arrival [lane_pin_arrival $name]
    if {$arrival > $latest + $lane_pin_window} {
      replace_cell [$driver getName] $previous
      estimate_parasitics -placement
      set arrival [lane_pin_arrival $name]
      break
    }
    if {$latest - $arrival <= $lane_pin_window} {
      break
    }
  }
  puts [format "cts: %s/clk_smp %.1f ps before the latest lane pin, driver %s to %s, now %.1f ps" \
    $name [expr {$latest - [dict get $arrivals $name]}] $before [[$driver getMaster] getName] \
    [expr {$latest - $arrival}]]
}

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Hold, with the delay cells free
kit_dont_use free
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# Reports
set reports $build_dir/reports
estimate_parasitics -placement
report_clock_skew > $reports/3_cts_skew.rpt
report_clock_skew -hold >> $reports/3_cts_skew.rpt
set lane_clocks [get_pins u_lane*/clk_smp]
report_clock_latency_summary $reports/3_cts_latency.rpt [concat $lane_clocks [lrange $capture_clocks 0 7] \
  [lrange $control_clocks 0 7]]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew fanout} > $reports/3_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/3_cts_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/3_cts_limits.rpt
report_cell_usage > $reports/3_cts_cells.rpt
report_stage_summary $reports/3_cts_summary.rpt cts $placed_setup_share

write_db $build_dir/3_cts.odb
