# Hand-off views read as an integrator's timer reads them, one level, corner and mode a session
#   LEVEL, CORNER, MODE, NETLIST, SPEF, SDC, MACROS
#   top only: LANE_LIBERTY (func), LANE_NETLIST and LANE_SPEF (shift)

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

proc readable {path what} {
  if {![file readable $path]} {
    fault "$what $path is missing"
    return 0
  }
  return 1
}

# Runs a step with its messages held back, and counts an error or any
# warning in them as a fault of that step. The one warning that the top's
# shift sessions expect is counted apart.
set expected_warning ""
set expected_seen 0

proc quietly {what script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code != 0} {
    fault "$what: $result"
  }
  set warnings {}
  foreach warning [regexp -all -inline -line {^Warning.*$} $text] {
    if {$::expected_warning ne "" && $warning eq $::expected_warning} {
      incr ::expected_seen
      continue
    }
    lappend warnings $warning
  }
  foreach warning [lrange $warnings 0 19] {
    fault "$what: $warning"
  }
  if {[llength $warnings] > 20} {
    fault "$what: [expr {[llength $warnings] - 20}] more warnings"
  }
  return $text
}

set level [setting LEVEL]
set corner [setting CORNER]
set mode [setting MODE]
set netlist [setting NETLIST]
set spef [setting SPEF]
set sdc [setting SDC]
set macros [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : ""}]
# A grade of its own names its top in TOP.
set top [expr {[info exists ::env(TOP)] && $::env(TOP) ne "" ? $::env(TOP) : "acq_top"}]
puts "check handoff: $level, mode $mode, corner $corner"

# The lane's Liberty views are of the functional mode, and check its ADC-side
# inputs against clk_adc, which shift mode stops. The top's shift sessions
# therefore read the lanes flat, as netlists with the lane's own parasitics.
set flat_lanes [expr {$level eq $top && $mode eq "shift"}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}

# Files
set views [list $netlist netlist $spef parasitics $sdc constraints]
if {$flat_lanes} {
  lappend views [setting LANE_NETLIST] "lane netlist" [setting LANE_SPEF] "lane parasitics"
} elseif {$level eq $top} {
  lappend views [setting LANE_LIBERTY] "lane timing view"
}
set present 1
foreach {path what} $views {
  set present [expr {[readable $path $what] && $present}]
}
if {!$present} {
  finish
}

# The constraints must stand alone, without the sign-off command's helpers.
set file [open $sdc]
set text [read $file]
close $file
foreach word {/opt/signoff sdc.tcl at_mean_arrival mean_clock_arrival clock_arrival} {
  if {[string first $word $text] >= 0} {
    fault "constraints $sdc name $word"
  }
}
if {[regexp -line {^\s*source\s} $text]} {
  fault "constraints $sdc source another file"
}

# Libraries
# The kit's own Liberty files warn about their tables, and are not hand-off views.
sta::redirect_string_begin
set code [catch {
  foreach file [kit_liberty_files $corner] {
    read_liberty $file
  }
  foreach macro $macros {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
  }
} result]
sta::redirect_string_end
if {$code != 0} {
  fault "kit libraries: $result"
  finish
}
if {$level eq $top && !$flat_lanes} {
  quietly "lane timing view" {
    read_liberty $::env(LANE_LIBERTY)
  }
}

# Netlist
quietly netlist {
  if {$flat_lanes} {
    read_verilog $::env(LANE_NETLIST)
  }
  read_verilog $netlist
  link_design $level
}
if {[catch {current_design} design] || $design ne $level} {
  fault "netlist $netlist did not link as $level"
  finish
}
if {$flat_lanes} {
  foreach lane $lanes {
    set instance [get_cells -quiet $lane]
    if {$instance eq "" || ![get_property $instance is_hierarchical] || ![llength [get_cells -quiet $lane/*]]} {
      fault "netlist: $lane is not the lane's netlist"
    }
  }
  if {$faults > 0} {
    finish
  }
}

# Parasitics
# Outputs that drive nothing, such as unused full-adder carries, have no
# net to annotate and are left out of the count.
quietly parasitics {
  read_spef $spef
  if {$flat_lanes} {
    foreach lane $lanes {
      read_spef -path $lane $::env(LANE_SPEF)
    }
  }
}
set annotation [quietly "parasitic annotation" {
  report_parasitic_annotation -report_unannotated
}]
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fault "parasitic annotation: no pin $name in the netlist"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    if {[incr unannotated] <= 10} {
      fault "parasitics: the net driven by $name is not in $spef"
    }
  }
}
if {$unannotated > 10} {
  fault "parasitics: [expr {$unannotated - 10}] more nets with loads are not in $spef"
}

# Constraints
quietly constraints {
  read_sdc $sdc
}

# Shift clock gate
# The shift constraints hold scan_mode at 1, and it reaches the test enable of
# the clk_half gate, which holds the gate open. OpenSTA takes SE=1 as a constant
# that disables the gate's CLK to GCLK arc, so the whole clk_half domain would
# go untimed. We hold SE at 0 in the timer instead. The arc is the same, and ENA
# becomes a clock-gating check, which is only more pessimistic. OpenSTA warns
# once (1521) that the case value differs from the propagated 1 on that pin,
# and that warning alone is accepted.
if {$level eq $top && $mode eq "shift"} {
  set enable [get_pins -quiet u_clocks/u_half_gate/u_icg/SE]
  if {$enable eq "" || ![string match ICGx*_ASAP7_75t_* [get_property [get_cells -of_objects $enable] ref_name]]} {
    fault "shift clock gate: no ICG pin u_clocks/u_half_gate/u_icg/SE in $netlist"
    finish
  }
  set enable_name [get_full_name $enable]
  set expected_warning "Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin $enable_name."
  set gated {}
  quietly "shift clock gate" {
    set_case_analysis 0 $enable
    foreach clock [get_property [get_pins u_clocks/u_half_gate/u_icg/GCLK] clocks] {
      lappend gated [get_full_name $clock]
    }
  }
  if {[lsearch -exact $gated scan_clk] < 0} {
    fault "shift clock gate: scan_clk does not reach u_clocks/u_half_gate/u_icg/GCLK with SE held at 0"
  }
  puts "handoff $level $mode $corner: $enable_name held at 0 in the timer"
}

# Endpoints
# The multiple-clock test is left out: it traces the clock network without the
# case analysis, so it lists the registers behind a scan clock multiplexer whose
# arrivals carry the functional clock alone.
set setup [quietly "constraint checks" {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}]
set endpoints [sta::endpoint_count]
set unconstrained 0
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?\.\n((?:  \S+\n?)*)} $setup -> unconstrained listed]} {
  foreach endpoint [lrange [split [string trim $listed] \n] 0 9] {
    puts "  unconstrained: [string trim $endpoint]"
  }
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
if {$expected_warning ne "" && $expected_seen != 1} {
  fault "shift clock gate: warning 1521 on $enable_name seen $expected_seen times, expected once"
}

set lane_reading [expr {$flat_lanes ? ", lanes flat" : ""}]
puts [format "handoff %s %s %s: %d endpoints%s, %d constrained, %d unconstrained, setup %s ps, hold %s ps" \
  $level $mode $corner $endpoints $lane_reading [expr {$endpoints - $unconstrained}] $unconstrained {*}$slack]
finish
