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
