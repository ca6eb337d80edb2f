# Flat timing of the top with every lane as its routed netlist, one corner and
# mode a session. Each level's parasitics are read for its own instances, a
# lane's under the lane's instance path.
#   CORNER, MODE, TOP_NETLIST, LANE_NETLIST, TOP_SPEF, LANE_SPEF, SDC, REFERENCES, REPORT

source flow/lib/kit.tcl

foreach name {CORNER MODE TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SDC REFERENCES REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
}
foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SDC REFERENCES} {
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

# Port budgets
# The constraints count port delays from the register nearest the mean clock
# arrival. Flat, the lanes' registers would join that mean and move the
# reference 15 ps later in shift mode at FF, which read the AHB inputs' hold
# 15 ps kinder than the top's sign-off did (run r13). The delays count here
# from the register that the top's own session chose, with the lanes as blocks.
set port_references [dict create]
set handle [open $::env(REFERENCES)]
foreach line [split [string trim [read $handle]] \n] {
  if {[llength $line] != 2} {
    error "flat timing: unreadable port reference '$line'"
  }
  dict set port_references {*}$line
}
close $handle

proc top_reference {clock} {
  set name [get_name [get_clocks $clock]]
  if {![dict exists $::port_references $name]} {
    error "flat timing: the top's session gave no port reference for $name"
  }
  if {[regexp {^u_lane[0-9]+/} [dict get $::port_references $name]]} {
    error "flat timing: port reference [dict get $::port_references $name] of $name lies in a lane,\
      which the top's sign-off leaves out"
  }
  set pin [get_pins -quiet [dict get $::port_references $name]]
  if {![llength $pin]} {
    error "flat timing: port reference [dict get $::port_references $name] of $name is not in the flat netlist"
  }
  list -clock $name -reference_pin $pin
}

set handle [open $::env(SDC)]
set text [read $handle]
close $handle
set text [string map {"\[at_mean_arrival " "\[top_reference "} $text]
if {[regexp {mean_clock_arrival|at_mean_arrival} $text]} {
  error "flat timing: $::env(SDC) asks the helper for something other than a reference pin"
}
set copy [file rootname $::env(REPORT)].sdc
set handle [open $copy w]
puts -nonewline $handle $text
close $handle

set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]

# The timer set as the sign-off's, as in the top's own reports. Without it a
# gate's inputs on one net switch together, which took 7.4 ps off hwdata[28]'s
# shift hold at FF in a rebuild of release 1.0.
set timer_settings tools/report_timer.tcl
if {[info exists ::env(TIMER_SETTINGS)] && $::env(TIMER_SETTINGS) ne ""} {
  set timer_settings $::env(TIMER_SETTINGS)
}
if {![file readable $timer_settings]} {
  error "flat timing: timer settings $timer_settings are missing"
}
source $timer_settings

# An endpoint without a required time prints a warning, which make turns into a failure.
check_setup -unconstrained_endpoints -verbose

# Reports
# The head names what was read, so that a report shows its grade.
set out [open $::env(REPORT) w]
puts $out "top $top_name, netlist $::env(TOP_NETLIST), [llength [get_cells *]] cells at its own level"
puts $out "lane $lane_name, netlist $::env(LANE_NETLIST), [llength [get_cells u_lane0/*]] cells in u_lane0"
puts $out "parasitics $::env(TOP_SPEF) and, under each lane, $::env(LANE_SPEF)"
puts $out "memories [join $memories {, }]"
puts $out "timer settings $timer_settings"
dict for {clock pin} $port_references {
  puts $out "port delays on $clock count from $pin"
}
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
