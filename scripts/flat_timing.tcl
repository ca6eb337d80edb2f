# Flat timing of the top with every lane as its routed netlist, one corner and
# mode a session. Each level's parasitics are read for its own instances, a
# lane's under the lane's instance path.
#   CORNER, MODE, TOP_NETLIST, LANE_NETLIST, TOP_SPEF, LANE_SPEF, SDC, REPORT

source flow/lib/kit.tcl

foreach name {CORNER MODE TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
}
foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SDC} {
  if {![file readable $::env($name)]} {
    error "flat timing: $name $::env($name) is missing"
  }
}
set corner $::env(CORNER)

# Level names
# A grade of its own names its levels in LANE and TOP.
set lane_name acq_lane
if {[info exists ::env(LANE)] && $::env(LANE) ne ""} {
  set lane_name $::env(LANE)
}
set top_name acq_top
if {[info exists ::env(TOP)] && $::env(TOP) ne ""} {
  set top_name $::env(TOP)
}

# The memories of both levels, from their design descriptions
proc design_macros {design} {
  set file designs/$design.json
  if {![file readable $file]} {
    error "flat timing: no design description $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {"macros":\s*\[([^]]*)\]} $text -> names]} {
    error "flat timing: $file has no macros list"
  }
  lmap {quoted name} [regexp -all -inline {"([^"]+)"} $names] { set name }
}

set memories [design_macros $lane_name]
foreach name [design_macros $top_name] {
  if {$name ne $lane_name && $name ni $memories} {
    lappend memories $name
  }
}

# Kit and memory views only: the lane is read as its netlist, not its view.
read_kit $corner $memories
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $top_name

set lanes {}
foreach index {0 1 2 3 4 5 6 7} {
  set cells [get_cells -quiet u_lane$index/*]
  if {![llength $cells]} {
    error "flat timing: u_lane$index has no cells of the lane's netlist"
  }
  lappend lanes u_lane$index
}

read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# An endpoint without a required time prints a warning, which make turns into a failure.
check_setup -unconstrained_endpoints -verbose

# Reports
set out [open $::env(REPORT) w]
# in ps, the SDC's unit
set setup [sta::format_time [sta::worst_slack_cmd max] 3]
set hold [sta::format_time [sta::worst_slack_cmd min] 3]
set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
set hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 3]
puts $out [format "flat %s %s setup %.1f tns %.1f hold %.1f tns %.1f" $::env(MODE) $corner \
  $setup $setup_tns $hold $hold_tns]
close $out
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded >> $::env(REPORT)
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded >> $::env(REPORT)
puts [format "flat %s %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $::env(MODE) $corner \
  $setup $setup_tns $hold $hold_tns]
if {$setup < 0 || $hold < 0} {
  puts "flat timing: FAIL"
  exit 1
}
puts "flat timing: PASS"
