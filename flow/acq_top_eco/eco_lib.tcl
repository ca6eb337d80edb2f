# Procedures of the ECO stages: register names, and the patch of cones that
# cones.tcl writes, applied to the routed top

# Registers go by their RTL name, without the suffix that synthesis adds and
# without the escapes that the database keeps in front of brackets.
proc register_name {name} {
  regsub {\$_.*$} [string map {\\ {}} $name] {} name
  return $name
}

# In a register pattern, * is the only wildcard.
proc glob_pattern {pattern} {
  string map {[ \\[ ] \\]} $pattern
}

proc is_register {inst} {
  if {[$inst isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [is_clock_pin $iterm]} {
      return 1
    }
  }
  return 0
}

# Patch records
# eco_cell, eco_new_register and eco_clock_group only collect; eco_apply then
# builds the cells, and connects them once every output net exists.
set eco_cells {}
set eco_new_registers {}
set eco_data_inputs {}
set eco_clock_groups [dict create]

proc eco_clock_group {clock registers} {
  dict set ::eco_clock_groups $clock $registers
}

proc eco_new_register {name master clock} {
  lappend ::eco_new_registers [list $name $master $clock]
}

proc eco_cell {name master pins} {
  lappend ::eco_cells [list $name $master $pins]
}

proc eco_data {register reference} {
  lappend ::eco_data_inputs [list $register $reference]
}

# A net of the routed top that a cone reads: a register's output, an input
# port behind its port buffer, a block's pin, or a net of the patch
proc resolve {reference} {
  global eco_registers
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
    }
    register {
      if {![dict exists $eco_registers $name]} {
        error "the routed top has no register $name"
      }
      set iterm [[dict get $eco_registers $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net "eco_[string map {/ _ [ _ ] _} $name]_$pin"]
        $iterm connect $net
      }
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        lappend loads [$iterm getInst]
      }
      if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getMaster]]} {
        foreach iterm [[lindex $loads 0] getITerms] {
          if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
    }
    pin {
      set net [[[$block findInst $name] findITerm $pin] getNet]
    }
    default {
      error "unknown reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "reference $reference names no net"
  }
  return $net
}

proc flop_twin {master_name} {
  set twin [scan_twin [[ord::get_db] findMaster $master_name]]
  if {$twin eq "" || $twin eq "NULL"} {
    error "$master_name has no scan twin"
  }
  return $twin
}

# Builds the patch's cells and connections and moves each changed register's
# data input to its new cone. Returns the nets that the registers left.
proc eco_apply {} {
  global eco_registers eco_cells eco_new_registers eco_data_inputs eco_added
  set block [ord::get_db_block]
  set db [ord::get_db]
  set eco_added {}

  foreach record $eco_new_registers {
    lassign $record name master clock
    set inst [odb::dbInst_create $block [flop_twin $master] $name]
    lappend eco_added $inst
    dict set eco_registers [register_name $name] $inst
  }

  foreach record $eco_cells {
    lassign $record name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
      error "cell $name could not be made"
    }
    lappend eco_added $inst
    foreach {pin reference} $pins {
      set iterm [$inst findITerm $pin]
      if {[$iterm isOutputSignal]} {
        $iterm connect [odb::dbNet_create $block [lindex $reference 1]]
      }
    }
  }

  foreach record $eco_cells {
    lassign $record name master pins
    set inst [$block findInst $name]
    foreach {pin reference} $pins {
      set iterm [$inst findITerm $pin]
      if {![$iterm isOutputSignal]} {
        $iterm connect [resolve $reference]
      }
    }
  }

  set left {}
  foreach record $eco_data_inputs {
    lassign $record register reference
    set iterm [[dict get $eco_registers $register] findITerm D]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend left $old
    }
    $iterm connect [resolve $reference]
  }
  return $left
}

# Removes the logic that only the old data inputs used: each net without a
# load goes with its driver, once that drives nothing else. A net that a
# register, a block or a port drives stays. Returns the removed cells' names.
proc eco_sweep {nets} {
  set block [ord::get_db_block]
  set removed {}
  set nets [lmap net $nets {$net getName}]
  while {[llength $nets] > 0} {
    set net [$block findNet [lindex $nets end]]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [net_loads $net] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      lappend drivers [$iterm getInst]
    }
    set kept 0
    foreach inst $drivers {
      if {[is_register $inst] || [$inst isBlock]} {
        set kept 1
      }
    }
    if {$kept} {
      continue
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
      set driving 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set driving 1
        }
      }
      if {$driving} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        $iterm disconnect
        lappend nets [$input getName]
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  return $removed
}

# Cells that the ECO added, by name, move; every other cell is locked around a
# placement step and gets its own status back after it. A locked cell is
# written to DEF as FIXED, like the taps.
proc lock_release_cells {lock} {
  global eco_added_names saved_status
  if {$lock} {
    set saved_status [dict create]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_added_names $name]} {
      continue
    }
    if {$lock} {
      dict set saved_status $name [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } elseif {[dict exists $saved_status $name]} {
      $inst setPlacementStatus [dict get $saved_status $name]
    }
  }
}

# Places of the cells of release 1.0, and a check that none has moved
proc release_places {} {
  global eco_added_names
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $eco_added_names [$inst getName]] && [$inst isPlaced]} {
      dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

# Repair makes room for its buffers by moving neighbours, held ones too: they
# go back, and the next placement step moves the new cells instead.
proc restore_places {places} {
  set block [ord::get_db_block]
  set count 0
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [concat [$inst getLocation] [$inst getOrient]] ne $place} {
      lassign $place x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      incr count
    }
  }
  puts "eco: $count cells of release 1.0 put back in place"
}

proc report_moved {places step} {
  set block [ord::get_db_block]
  set moved {}
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [concat [$inst getLocation] [$inst getOrient]] ne $place} {
      lappend moved $name
    }
  }
  puts "eco: $step moved [llength $moved] cells of release 1.0 [lrange $moved 0 9]"
}

# Holds every cell of release 1.0, and every net that meets no added cell, so
# that repair sizes and buffers only what the change touched.
proc hold_untouched {hold} {
  global eco_added_names
  set block [ord::get_db_block]
  set touched [dict create]
  foreach name [dict keys $eco_added_names] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {![dict exists $eco_added_names [$inst getName]]} {
      $inst setDoNotTouch $hold
      incr cells
    }
  }
  set nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      $net setDoNotTouch $hold
      incr nets
    }
  }
  if {$hold} {
    puts "eco: $cells cells and $nets nets of release 1.0 held"
  }
}

# Every net that meets an added or resized cell loses its wires, so that the
# detailed route lays it again in full. Returns the nets' names.
proc unwire_touched {resized} {
  global eco_added_names
  set block [ord::get_db_block]
  set rerouted [dict create]
  foreach name [concat [dict keys $eco_added_names] $resized] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict keys $rerouted]
}

proc remove_fillers {} {
  global filler_masters
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $filler_masters} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  puts "eco: $count fillers removed"
}
