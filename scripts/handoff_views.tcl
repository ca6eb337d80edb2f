# Top abstract: the timing view of one mode and corner, and the LEF with the functional SS view
#   MODE, CORNER, ODB, SPEF, SDC, MACROS, LANE_ABSTRACT, OUT_DIR, WORK_DIR
#   shift only: TOP_NETLIST, LANE_NETLIST, LANE_SPEF, LANE_MACROS

source scripts/report_common.tcl
source flow/lib/kit.tcl

set mode [env_or MODE func]
set corner [require_env CORNER]
set database [require_file [require_env ODB] database]
set spef [require_file [require_env SPEF] parasitics]
set sdc [require_file [require_env SDC] constraints]
set lane_abstract [require_env LANE_ABSTRACT]
set out_dir [require_env OUT_DIR]
set work_dir [require_env WORK_DIR]
file mkdir $out_dir $work_dir
set lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
# A grade of its own names its levels in LANE and TOP, and its views carry those names.
set lane_name [env_or LANE acq_lane]
set top_name [env_or TOP acq_top]

# Design
# The functional views take each lane as its timing view. That view checks the
# lane's ADC inputs against clk_adc, which shift mode stops, so the shift views
# are written from the flat design: both routed netlists, and each level's
# parasitics for its own instances.
if {$mode eq "func"} {
  require_file $lane_abstract/$lane_name.lef "lane abstract"
  require_file $lane_abstract/${lane_name}_$corner.lib "lane timing view"
  read_kit $corner [env_or MACROS ""] [list $lane_abstract/$lane_name.lef $lane_abstract/${lane_name}_%s.lib]
  read_db $database
  read_spef $spef
} else {
  set top_netlist [require_file [require_env TOP_NETLIST] "top netlist"]
  set lane_netlist [require_file [require_env LANE_NETLIST] "lane netlist"]
  set lane_spef [require_file [require_env LANE_SPEF] "lane parasitics"]
  read_kit $corner [lsort -unique [concat [env_or MACROS ""] [env_or LANE_MACROS ""]]]
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design -hier $top_name
  foreach lane $lanes {
    if {![llength [get_cells -quiet $lane/*]]} {
      error "handoff views: $lane has no cells of the lane's netlist $lane_netlist"
    }
  }
  read_spef $spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
}

# Constraints without driving cells
# The top's constraints set them unconditionally, so the lines are dropped
# from a copy. A view would count the driver into every arc, and the parent
# adds its own.
set file [open $sdc]
set lines [split [read $file] \n]
close $file
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[string index $line end] eq "\\"} {
      error "handoff views: a set_driving_cell line of $sdc goes on to the next line"
    }
    incr dropped
    continue
  }
  lappend kept $line
}
set view_sdc $work_dir/[file rootname [file tail $sdc]]_views.sdc
set file [open $view_sdc w]
puts -nonewline $file [join $kept \n]
close $file
puts "handoff views: $dropped set_driving_cell lines left out of $view_sdc"

# The shift views are new, and are written with the timer set as the
# sign-off's, so that a parent finds the block's own port figures. The
# functional views stay as release 1.0 wrote them.
if {$mode eq "shift"} {
  puts "handoff views: timer settings [read_timer_settings]"
}

set ::timing_views 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Shift clock gate
# The shift constraints hold the test enable of the clk_half gate at 1. A timer
# that then passes no rising edge through the gate would leave every clk_half
# register out of the view, so the view is written only if scan_clk rises at
# the gate's output.
if {$mode eq "shift"} {
  set gated [get_pins -quiet u_clocks/u_half_gate/u_icg/GCLK]
  if {$gated eq ""} {
    error "handoff views: no clk_half gate u_clocks/u_half_gate/u_icg in $top_netlist"
  }
  with_output_to_variable arrival {
    report_arrival $gated
  }
  if {![regexp {\(scan_clk \^\) r [0-9.]+:[0-9.]+} $arrival]} {
    error "handoff views: scan_clk does not rise at u_clocks/u_half_gate/u_icg/GCLK, so the view would\
      leave out the clk_half registers"
  }
  puts "handoff views: scan_clk rises through the clk_half gate"
}

# Untimed ports
# The view has no arc for an output that the block holds constant or for an
# input that no cell reads, so a parent timer finds them untimed. Their list
# goes beside the view for the check.
set untimed {}
foreach port [all_outputs] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend untimed [get_full_name $port]
  }
}
foreach port [all_inputs] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend untimed [get_full_name $port]
  }
}
set view [expr {$mode eq "func" ? "${top_name}_$corner" : "${top_name}_${mode}_$corner"}]
set file [open $work_dir/${view}_untimed_ports.txt w]
puts $file [join $untimed \n]
close $file
puts "handoff views: [llength $untimed] ports untimed, listed in $work_dir/${view}_untimed_ports.txt"

# View
# The functional views keep the names that the chip reads, and the shift views
# take the mode into their names.
write_timing_model -library_name $view -cell_name $top_name $out_dir/$view.lib
puts "handoff views: $out_dir/$view.lib"
if {$mode eq "func" && $corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top_name.lef
  puts "handoff views: $out_dir/$top_name.lef"
}
