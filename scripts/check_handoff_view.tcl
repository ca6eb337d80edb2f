# The top's shift-mode timing view read as an integrator's timer reads it, one corner a session
#   CORNER, VIEW, NETLIST, UNTIMED (the ports that the view leaves untimed), PARENT

source flow/lib/kit.tcl

set faults 0

proc fault {text} {
  incr ::faults
  puts "FAIL $text"
}

proc finish {} {
  if {$::faults > 0} {
    puts "check handoff: FAIL ($::faults faults)"
    exit 1
  }
  puts "check handoff: PASS"
  exit 0
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fault "$name is not set"
    finish
  }
  return $::env($name)
}

# Runs a step with its messages held back, and counts an error or a warning
# in them as a fault of that step.
proc quietly {what script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code != 0} {
    fault "$what: $result"
  }
  set warnings [regexp -all -inline -line {^Warning.*$} $text]
  foreach warning [lrange $warnings 0 19] {
    fault "$what: $warning"
  }
  if {[llength $warnings] > 20} {
    fault "$what: [expr {[llength $warnings] - 20}] more warnings"
  }
  return $text
}

set corner [setting CORNER]
set view [setting VIEW]
set netlist [setting NETLIST]
set untimed_list [setting UNTIMED]
set parent_netlist [setting PARENT]
# A grade of its own names its top in TOP.
set top [expr {[info exists ::env(TOP)] && $::env(TOP) ne "" ? $::env(TOP) : "acq_top"}]
puts "check handoff: $top shift view, corner $corner"
foreach {path what} [list $view "timing view" $netlist netlist $untimed_list "list of untimed ports"] {
  if {![file readable $path]} {
    fault "$what $path is missing"
  }
}
if {$faults > 0} {
  finish
}
set file [open $untimed_list]
set untimed [split [string trim [read $file]] \n]
close $file

# Libraries
# The kit's cells serve the parent's drivers, and their own warnings are no
# fault of the view.
sta::redirect_string_begin
set code [catch {
  foreach file [kit_liberty_files $corner] {
    read_liberty $file
  }
} result]
sta::redirect_string_end
if {$code != 0} {
  fault "kit libraries: $result"
  finish
}
quietly "timing view" {
  read_liberty $view
}
if {![llength [get_lib_cells -quiet */$top]]} {
  fault "timing view: $view has no cell $top"
  finish
}

# Parent
# A parent that holds one instance of the block, with a port for each of the
# block's ports as the netlist declares them
set ports {}
set lines {}
set file [open $netlist]
set inside 0
while {[gets $file line] >= 0} {
  if {!$inside} {
    set inside [regexp "^\\s*module\\s+$top\\M" $line]
  } elseif {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
    lappend ports $name
    lappend lines "  $direction $range $name;"
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $file
if {![llength $ports]} {
  fault "netlist: no ports of a module $top in $netlist"
  finish
}
set file [open $parent_netlist w]
puts $file "module ${top}_parent ([join $ports {, }]);"
puts $file [join $lines \n]
puts $file "  $top u_top ([join [lmap name $ports {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file
quietly "parent with the view" {
  read_verilog $parent_netlist
  link_design ${top}_parent
}
if {[catch {current_design} design] || $design ne "${top}_parent"} {
  fault "the parent with one $top of $view did not link"
  finish
}

# Parent constraints
# Shift mode as the block's constraints set it, with the port budgets counted
# from the block's clock insertion that the view gives, as a virtual clock's
# latency. The view gives it for a sharp edge at the block's clock pin, so
# scan_clk gets no driving cell here.
proc insertion {view pin side} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return ""
  }
  set start [string first "timing_type : ${side}_clock_tree_path;" $text $start]
  if {$start < 0 || ![regexp {cell_rise\([^)]*\) \{\s*values\("(-?[0-9.]+)} \
      [string range $text $start [expr {$start + 400}]] -> value]} {
    return ""
  }
  return $value
}
set early [insertion $view scan_clk min]
set late [insertion $view scan_clk max]
if {$early eq "" || $late eq ""} {
  fault "timing view: no clock tree path on scan_clk, so the port budgets have no insertion to count from"
  finish
}

set inputs [get_ports {scan_in* adc*_data* hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set outputs [get_ports {scan_out* hrdata* hreadyout hresp toa_* irq}]
quietly "parent constraints" {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 100 [get_clocks scan_clk]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk]
  set_propagated_clock [get_clocks scan_clk]
  create_clock -name scan_clk_inside -period 10000
  set_clock_latency -min $early [get_clocks scan_clk_inside]
  set_clock_latency -max $late [get_clocks scan_clk_inside]
  set_clock_uncertainty -setup 100 [get_clocks scan_clk_inside]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk_inside]

  set_case_analysis 1 [get_ports {scan_mode scan_en rst_smp_n hresetn}]
  set_case_analysis 0 [get_ports clk_adc*]

  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [lsearch -all -inline -not -exact [all_inputs] [get_ports scan_clk]]
  set_load 10 [all_outputs]

  set_input_delay -clock scan_clk_inside -max 3000 $inputs
  set_input_delay -clock scan_clk_inside -min 0 $inputs
  set_output_delay -clock scan_clk_inside -max 3000 $outputs
  set_output_delay -clock scan_clk_inside -min 0 $outputs
}

# Arcs
# Every input with a budget must have a setup and a hold arc in the view,
# unless the block does not time it in this mode.
set checked {}
foreach edge [get_timing_edges -from [get_pins u_top/scan_clk]] {
  if {[$edge role] in {setup hold}} {
    dict lappend checked [get_name [get_property $edge to_pin]] [$edge role]
  }
}
set missing {}
foreach port $inputs {
  set name [get_full_name $port]
  if {$name in $untimed} {
    continue
  }
  if {![dict exists $checked $name] || [llength [lsort -unique [dict get $checked $name]]] != 2} {
    lappend missing $name
  }
}
foreach name [lrange $missing 0 9] {
  fault "timing view: input $name has a budget but no setup and hold arc on scan_clk"
}
if {[llength $missing] > 10} {
  fault "timing view: [expr {[llength $missing] - 10}] more inputs without arcs"
}

# Endpoints
# An output that the block holds constant has no arc, and is the one kind of
# unconstrained endpoint that is accepted.
quietly "constraint checks" {
  check_setup -verbose -no_clock -generated_clocks -loops
}
sta::redirect_string_begin
set code [catch {check_setup -verbose -unconstrained_endpoints} result]
set text [sta::redirect_string_end]
if {$code != 0} {
  fault "unconstrained endpoints: $result"
}
set endpoints [sta::endpoint_count]
set unconstrained 0
set held 0
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?\.\n((?:  \S+\n?)*)} $text -> count listed]} {
  foreach endpoint [split [string trim $listed] \n] {
    set endpoint [string trim $endpoint]
    if {$endpoint in $untimed} {
      incr held
    } elseif {[incr unconstrained] <= 10} {
      puts "  unconstrained: $endpoint"
      incr faults
    }
  }
  if {$unconstrained > 10} {
    fault "[expr {$unconstrained - 10}] more unconstrained endpoints"
  }
} elseif {[regexp -line {^Warning.*$} $text warning]} {
  fault "unconstrained endpoints: $warning"
}

set slack {}
foreach side {max min} {
  set text [quietly "worst $side slack" {
    report_worst_slack -$side -digits 1
  }]
  if {![regexp {worst slack \S+ (-?[0-9.]+|INF)} $text -> value]} {
    fault "no worst slack for $side: $text"
    set value ?
  }
  lappend slack $value
}
puts [format "handoff %s shift view %s: %d endpoints, %d unconstrained, %d outputs held constant,\
  insertion %.1f to %.1f ps, setup %s ps, hold %s ps" $top $corner $endpoints $unconstrained $held $early $late {*}$slack]
finish
