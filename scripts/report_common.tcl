# Inputs, the clock tree test, hold cells and the lane stream shared by the report scripts

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path what} {
  if {![file exists $path]} {
    puts "FAIL $what $path is missing"
    exit 1
  }
  return $path
}

# Memories and blocks by name, from a level's design description
proc design_macros {design} {
  set file [require_file designs/$design.json "design description"]
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {"macros":\s*\[([^]]*)\]} $text -> names]} {
    puts "FAIL $file has no macros list"
    exit 1
  }
  lmap {quoted name} [regexp -all -inline {"([^"]+)"} $names] { set name }
}

proc block_masters {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Before the tree a clock net reaches hundreds of register clock pins, and
# after it a leaf buffer drives one cluster, which the builder keeps to 64.
proc widest_clock_net {} {
  set widest 0
  foreach net [[ord::get_db_block] getNets] {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        incr sinks
      }
    }
    set widest [expr {max($widest, $sinks)}]
  }
  return $widest
}

proc has_clock_tree {widest} {
  expr {$widest <= [env_or TREE_SINK_LIMIT 80]}
}

# Hold cells
# Hold repair names its cells hold1, hold2 and so on. A delay cell counts
# against the budget whichever repair placed it.
set hold_buffer_names [env_or HOLD_BUFFER_NAMES {hold[0-9]*}]
set delay_cell_masters [env_or DELAY_CELLS {HB[0-9]*}]

proc is_hold_buffer {inst} {
  string match $::hold_buffer_names [$inst getName]
}

proc is_delay_cell {inst} {
  string match $::delay_cell_masters [[$inst getMaster] getName]
}

proc master_area {master} {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

# Lane stream
# Paths that leave a lane at one of its output pins on its launch clock and end
# at the D pin of a capture register. The same query serves the top with the
# lane's timing view and the flat design with the lane's netlist.
proc stream_path_args {lanes capture launch} {
  set lane_cells [get_cells -quiet $lanes]
  if {![llength $lane_cells]} {
    return {}
  }
  set outputs [get_pins -of_objects $lane_cells -filter "direction == output"]
  set captures {}
  foreach pin [all_registers -data_pins] {
    if {[string match $capture [get_full_name $pin]] && [get_property $pin lib_pin_name] eq "D"} {
      lappend captures $pin
    }
  }
  if {![llength $outputs] || ![llength $captures]} {
    return {}
  }
  list -from [get_clocks $launch] -through $outputs -to $captures
}

# Timer settings
# The reports are to give the sign-off's figures, so the layout tool's timer is
# set to time as the sign-off's does. The settings name the tool's own
# commands, so they stand with the tools.
proc read_timer_settings {} {
  set file [require_file [env_or TIMER_SETTINGS tools/report_timer.tcl] "timer settings"]
  uplevel #0 [list source $file]
  return $file
}

# Port budgets
# The constraints count each port delay from the register clock pin that the
# sign-off's helper finds nearest the clock's mean arrival. Under the layout
# tool the helper falls back to a rule of its own, which counts memory clock
# pins, leaves latches out and, in a session that reads the parasitics after the
# constraints, measures a tree without wires. It then picks another pin, and the
# port paths move by a few ps. Report sessions therefore read the parasitics
# first and a copy of the constraints in which nearest_mean_reference answers
# each helper call, taking the pin as the sign-off does.

# Latency of a clock pin at one of its edges, midway between the earliest and
# the latest arrival: {{clock scene} seconds}. With upright set, only arrivals
# of the same edge at the clock's source count.
proc pin_latency {pin edge {upright 0}} {
  set arrivals {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> scene clock mark]} {
        continue
      }
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      if {$upright && $source ne $edge} {
        continue
      }
      dict lappend arrivals [list $clock $scene] \
        [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
    }
    $paths finish
  }
  dict map {key times} $arrivals {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
  }
}

# The edge at which a register acts on its clock pin, or none for a cell that
# passes the clock on (a clock gate or a divider), which is no sink of the tree.
proc sink_edge {pin} {
  set active ""
  set drives_clock 0
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" combinational}} {
      if {[sta::is_clock [$edge to_pin]]} {
        set drives_clock 1
      }
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  expr {$drives_clock ? "" : $active}
}

# The words '-clock CLOCK -reference_pin PIN' for the clock's rising-edge
# register pin nearest the mean arrival at every corner loaded. The mean counts
# each register clock pin at its active edge, memories and blocks left out.
# A tie goes to the first pin by name. Before the tree, '-clock CLOCK'.
set port_references {}

proc nearest_mean_reference {clock} {
  set clock [get_name [get_clocks $clock]]
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  foreach other [all_clocks] {
    if {![$other is_virtual]} {
      set_propagated_clock $other
    }
  }
  worst_slack -max

  set blocks [block_masters]
  set sinks {}
  set sums {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $blocks} {
      continue
    }
    set edge [sink_edge $pin]
    if {$edge eq ""} {
      continue
    }
    dict for {key latency} [pin_latency $pin $edge] {
      lassign $key name scene
      if {$name eq $clock} {
        dict set sinks $pin $scene $latency
        dict lappend sums $scene $latency
      }
    }
  }
  if {![dict size $sinks]} {
    error "nearest_mean_reference: $clock reaches no register"
  }
  set means [dict map {scene latencies} $sums {
    expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
  }]

  set ranked {}
  foreach pin [dict keys $sinks] {
    set rising [pin_latency $pin rise 1]
    set off -1
    dict for {key latency} $rising {
      lassign $key name scene
      if {$name eq $clock} {
        set off [expr {max($off, abs($latency - [dict get $means $scene]))}]
      }
    }
    if {$off >= 0} {
      lappend ranked [list $off [get_full_name $pin] $pin]
    }
  }
  if {![llength $ranked]} {
    error "nearest_mean_reference: $clock reaches no register on a rising edge"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin
  dict set ::port_references $clock [list $name [llength [dict keys $sinks]] \
    [dict map {scene mean} $means { sta::time_sta_ui $mean }] [sta::time_sta_ui $off]]
  list -clock $clock -reference_pin $pin
}

# Reads the constraints through a copy, written to copy, in which
# nearest_mean_reference takes the helper's calls.
proc read_constraints {sdc copy} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set text [string map {"\[at_mean_arrival " "\[nearest_mean_reference "} $text]
  if {[regexp {mean_clock_arrival|at_mean_arrival} $text]} {
    error "read_constraints: $sdc asks the helper for something other than a reference pin"
  }
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_sdc $copy
}
