# Hand-off views read as an integrator's timer reads them, one level, corner and mode a session
#   LEVEL, CORNER, MODE, NETLIST, SPEF, SDC, MACROS, LANE_LIBERTY (top only)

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
# warning in them as a fault of that step.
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

set level [setting LEVEL]
set corner [setting CORNER]
set mode [setting MODE]
set netlist [setting NETLIST]
set spef [setting SPEF]
set sdc [setting SDC]
set macros [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : ""}]
puts "check handoff: $level, mode $mode, corner $corner"

# Files
set views [list $netlist netlist $spef parasitics $sdc constraints]
if {$level eq "acq_top"} {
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
if {$level eq "acq_top"} {
  quietly "lane timing view" {
    read_liberty $::env(LANE_LIBERTY)
  }
}

# Netlist
quietly netlist {
  read_verilog $netlist
  link_design $level
}
if {[catch {current_design} design] || $design ne $level} {
  fault "netlist $netlist did not link as $level"
  finish
}

# Parasitics
# Outputs that drive nothing, such as unused full-adder carries, have no
# net to annotate and are left out of the count.
quietly parasitics {
  read_spef $spef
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
  sta::redirect_string_begin
  report_worst_slack -$side -digits 1
  set text [sta::redirect_string_end]
  if {![regexp {worst slack \S+ (-?[0-9.]+|INF)} $text -> value]} {
    fault "no worst slack for $side: $text"
    set value ?
  }
  lappend slack $value
}
puts [format "handoff %s %s %s: %d endpoints, %d constrained, %d unconstrained, setup %s ps, hold %s ps" \
  $level $mode $corner $endpoints [expr {$endpoints - $unconstrained}] $unconstrained {*}$slack]
finish
