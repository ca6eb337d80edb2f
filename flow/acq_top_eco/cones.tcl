# Changed logic of the ECO: the fan-in cones of the changed and the new
# registers, taken from the patched top's synthesis and written as a patch of
# cells and connections for the routed top. A cone ends at register outputs,
# input ports and block pins, which the routed top has under the same names.

source flow/acq_top_eco/setup.tcl
source flow/lib/scan.tcl
source flow/acq_top_eco/eco_lib.tcl

foreach name {NETLIST RELEASE_NETLIST PATCH} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

read_verilog $::env(NETLIST)
link_design acq_top
set block [ord::get_db_block]

# Registers of release 1.0, from its routed netlist
set release_registers [dict create]
set input [open $::env(RELEASE_NETLIST)]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*\S+\s+\\(\S+\$_\S*)\s} $line -> name]} {
    dict set release_registers [register_name $name] 1
  }
}
close $input
puts "eco: release 1.0 has [dict size $release_registers] registers"

# Targets: the listed changed registers and every register that release 1.0 lacks
set targets {}
set new_registers {}
set registers [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set name [register_name [$inst getName]]
  dict set registers $name $inst
  if {![dict exists $release_registers $name]} {
    lappend targets $inst
    lappend new_registers $name
    continue
  }
  foreach pattern $eco_changed_registers {
    if {[string match [glob_pattern $pattern] $name]} {
      lappend targets $inst
      break
    }
  }
}
foreach name [dict keys $release_registers] {
  if {![dict exists $registers $name] && ![string match scan_lockup* $name]} {
    error "register $name of release 1.0 is not in the patched netlist"
  }
}
foreach pattern $eco_changed_registers {
  if {[llength [lsearch -all -glob [dict keys $registers] [glob_pattern $pattern]]] == 0} {
    error "changed register $pattern matches nothing"
  }
}
puts "eco: [llength $targets] target registers, [llength $new_registers] of them new"

# What drives a net: a cone cell, or a leaf that the routed top already has
proc leaf_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_register $inst]} {
      return [list register [register_name [$inst getName]] $pin]
    }
    if {[$inst isBlock]} {
      return [list pin [$inst getName] $pin]
    }
    return [list cell $inst]
  }
  error "net [$net getName] has no driver"
}

# Cone cells and nets get new names with an eco_ prefix, so that none meets a
# name of the routed top.
proc eco_name {name} {
  set slash [string last / $name]
  return "[string range $name 0 $slash]eco_[string range $name [expr {$slash + 1}] end]"
}

proc reference {net} {
  set leaf [leaf_of $net]
  if {[lindex $leaf 0] eq "cell"} {
    return [list net [eco_name [$net getName]]]
  }
  return $leaf
}

set cone_cells [dict create]
set queue {}
foreach inst $targets {
  lappend queue [[$inst findITerm D] getNet]
}
while {[llength $queue] > 0} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set leaf [leaf_of $net]
  if {[lindex $leaf 0] ne "cell"} {
    continue
  }
  set inst [lindex $leaf 1]
  if {[dict exists $cone_cells [$inst getName]]} {
    continue
  }
  dict set cone_cells [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
puts "eco: [dict size $cone_cells] cone cells"

# Clock of each new register: the release 1.0 registers on the same clock net,
# whose tree leaves the edit stage chooses from
set clock_groups [dict create]
foreach name $new_registers {
  set inst [dict get $registers $name]
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_groups [$clock getName]]} {
    set group {}
    foreach iterm [$clock getITerms] {
      set peer [$iterm getInst]
      set peer_name [register_name [$peer getName]]
      if {[is_register $peer] && [dict exists $release_registers $peer_name] && [is_clock_pin $iterm]} {
        lappend group $peer_name
      }
    }
    if {[llength $group] == 0} {
      error "new register $name shares its clock with no register of release 1.0"
    }
    dict set clock_groups [$clock getName] $group
  }
}

# Patch
set output [open $::env(PATCH) w]
puts $output "# ECO patch written by flow/acq_top_eco/cones.tcl from [file tail $::env(NETLIST)]"
dict for {clock group} $clock_groups {
  puts $output [list eco_clock_group $clock $group]
}
foreach name $new_registers {
  set inst [dict get $registers $name]
  puts $output [list eco_new_register [$inst getName] [[$inst getMaster] getName] \
    [[[$inst findITerm CLK] getNet] getName]]
}
dict for {name inst} $cone_cells {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      lappend pins $pin [list net [eco_name [$net getName]]]
    } else {
      lappend pins $pin [reference $net]
    }
  }
  puts $output [list eco_cell [eco_name $name] [[$inst getMaster] getName] $pins]
}
foreach inst $targets {
  puts $output [list eco_data [register_name [$inst getName]] [reference [[$inst findITerm D] getNet]]]
}
close $output
puts "eco: patch written to $::env(PATCH)"
