#!/usr/bin/env tclsh
# Writes the reference, the netlist copy and the job file of an eqcheck run

proc fail {text} {
  puts stderr "equiv_job: $text"
  exit 1
}

array set option {-threads 4 -wall 1800 -constants "" -remove "" -stages ""}
foreach {name value} $argv {
  set option($name) $value
}
foreach name {-folder -netlist -top -rtl -libs -clocks} {
  if {![info exists option($name)] || $option($name) eq ""} {
    fail "$name is missing"
  }
}
foreach path [concat $option(-netlist) $option(-rtl) $option(-libs)] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/.
file mkdir $option(-folder)
set folder [file normalize [exec realpath $option(-folder)]]
set inputs $folder/in
file delete -force $inputs
file mkdir $inputs
set top $option(-top)

# Reference from the RTL, without the ports that the netlist drives otherwise
set ref_command [list gatesyn ref --top $top -o $inputs/ref.v --findings $inputs/ref.findings \
  --threads $option(-threads)]
foreach lib $option(-libs) {
  lappend ref_command --lib $lib
}
foreach port $option(-remove) {
  lappend ref_command --remove-port $port
}
if {[catch {exec {*}$ref_command {*}$option(-rtl) 2>@stderr} message]} {
  fail "reference not written: $message"
}

# Netlist copy with the same ports turned into wires
set input [open $option(-netlist)]
set text [read $input]
close $input
foreach port $option(-remove) {
  if {![regexp "module\\s+$top\\s*\\((\[^;\]*)\\);" $text whole port_list]} {
    fail "module $top not found in $option(-netlist)"
  }
  set kept {}
  foreach name [split $port_list ,] {
    if {[string trim $name] ne $port} {
      lappend kept [string trim $name]
    }
  }
  if {[llength $kept] == [llength [split $port_list ,]]} {
    fail "port $port not found on $top"
  }
  set text [string map [list $whole "module $top ([join $kept {, }]);"] $text]
  set text [regsub "\\n(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "\n\\1wire\\2 $port;"]
}
set output [open $inputs/net.v w]
puts -nonewline $output $text
close $output

# Where the reference holds x or unlisted cases, any value of the netlist may stand there.
set golden_x free
set input [open $inputs/ref.findings]
foreach line [split [read $input] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
    puts "equiv_job: golden_x dont_care, for the reference's finding: $line"
  }
}
close $input

set hints {}
if {$option(-stages) ne ""} {
  file copy $option(-stages) $inputs/stages
  set hints in/stages
}

proc yaml_list {items} {
  set quoted {}
  foreach item $items {
    lappend quoted '$item'
  }
  return "\[[join $quoted {, }]\]"
}

set constants {}
foreach {name value} $option(-constants) {
  lappend constants "$name: $value"
}

set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [yaml_list $option(-libs)]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list $option(-clocks)]"
puts $job "constants: {[join $constants {, }]}"
# Several clocks: the pulse rule is off, so glitches and crossings rest on the sign-off's crossing check.
puts $job "control_rule: off"
if {$hints ne ""} {
  puts $job "hints: [yaml_list $hints]"
}
puts $job "threads: $option(-threads)"
puts $job "budget_wall_s: $option(-wall)"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
