# Inputs and the clock tree test shared by the report scripts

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
