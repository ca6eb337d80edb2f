# Scan insertion by odb: flop swap after the floorplan, stitching by place
# after the first global placement

# The kit's scan flops have the drive and threshold flavour of the plain
# ones, so the twin is found by name. Falling-edge flops get none and stay
# off the chains: behind a rising-edge flop one takes its data half a cycle
# later, so the chain shifts a bit short, and a lockup latch that keeps the
# cycle opens on the very edge at which the flop captures (run r07).
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_$suffix]
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc is_clock_pin {iterm} {
  global clock_pin
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists clock_pin($key)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    set clock_pin($key) [expr {$lib_pin ne "" && [get_property $lib_pin is_register_clock]}]
  }
  return $clock_pin($key)
}

# A flop whose output reaches a clock pin through a few gates makes a clock,
# like the clk_half divider, and stays off the chains.
proc drives_clock {inst} {
  set queue [list [[$inst findITerm QN] getNet]]
  for {set step 0} {$step < [llength $queue] && $step < 32} {incr step} {
    set net [lindex $queue $step]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_clock_pin $iterm]} {
        return 1
      }
      set load [$iterm getInst]
      if {[$load isBlock] || [$load findITerm CLK] ne "NULL"} {
        continue
      }
      foreach out [$load getITerms] {
        if {[$out isOutputSignal]} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return 0
}

# Every plain flop with a twin becomes a scan flop of the same name, with SE
# on the enable port. The kit's twins have more pins, so odb cannot swap the
# master in place: a new instance takes over the old one's nets.
# Flops with an asynchronous set or clear have no twin and stay off the
# chains too, like the falling-edge ones.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "" || $twin eq "NULL"} {
      continue
    }
    set name [$inst getName]
    if {[drives_clock $inst]} {
      puts "scan: $name makes a clock and stays off the chains"
      continue
    }
    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    if {[$inst isPlaced]} {
      $scan setLocation {*}[$inst getLocation]
      $scan setOrient [$inst getOrient]
      $scan setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    [$scan findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped"
  return $count
}

proc is_repeater {master} {
  global repeater_master
  set name [$master getName]
  if {![info exists repeater_master($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set repeater_master($name) [expr {$cell ne "" &&
      ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $repeater_master($name)
}

# Walks back from a pin's net through buffers and inverters to the driving
# pin of the first other cell, or to a port.
proc driver_behind {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      return $driver
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
  }
  return ""
}

# A chain domain is the cell or port that roots a flop's clock before the
# tree, and the edge that the flop takes.
proc clock_root {inst} {
  set root [driver_behind [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    return "none"
  }
  if {[string match *dbBTerm* $root]} {
    return [$root getName]
  }
  return "[[$root getInst] getName]/[[$root getMTerm] getName]"
}

proc flop_edge {inst} {
  expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}
}

# A flop whose data comes from a flop of another domain is the first stage
# of a synchronizer.
proc first_stage {inst domain_of} {
  upvar $domain_of domain
  set source [driver_behind [[$inst findITerm D] getNet]]
  if {$source eq "" || [string match *dbBTerm* $source]} {
    return 0
  }
  set from [$source getInst]
  if {![info exists domain($from)]} {
    return 0
  }
  expr {$domain($from) ne $domain($inst)}
}

# The flop whose data input its output reaches, through buffers and
# inverters only.
proc second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_scan_flop $load] && [[$iterm getMTerm] getName] eq "D"} {
        return $load
      }
      if {[is_repeater [$load getMaster]]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal]} {
            set next [$out getNet]
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order in columns of the given width (database units), so that
# a stretch runs from its start side (west or east) across with short hops.
proc serpentine {insts column start} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set slot [expr {$x / $column}]
    if {$start eq "east"} {
      set slot [expr {-$slot}]
    }
    set key [expr {$slot % 2 ? -$y : $y}]
    lappend keyed [list $slot $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc new_net {name} {
  set block [ord::get_db_block]
  set base $name
  for {set n 0} {[$block findNet $name] ne "NULL"} {incr n} {
    set name ${base}_$n
  }
  odb::dbNet_create $block $name
}

# A lockup latch holds the last bit of a domain for half a cycle of the
# clock that launched it.
# The latch is clocked by the launching flop's clock. It takes the edge of
# the capturing flop where that is known, so that it opens half a cycle
# before that flop captures: a low-open latch ahead of a falling-edge flop
# opens on the very edge at which that flop captures.
proc lockup_latch {name after master_of {before ""}} {
  upvar $master_of latch_master
  set block [ord::get_db_block]
  set edge [flop_edge [expr {$before ne "" ? $before : $after}]]
  set inst [odb::dbInst_create $block $latch_master($edge) $name]
  [$inst findITerm CLK] connect [[$after findITerm CLK] getNet]
  [$inst findITerm D] connect [[$after findITerm QN] getNet]
  lassign [inst_centre $after] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set out [new_net ${name}_q]
  [$inst findITerm Q] connect $out
  return $out
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Removes a cell whose outputs drive nothing, and then whatever drove only it
# (the tie and buffer in front of a scan output in the RTL's netlist).
proc remove_unloaded {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      return
    }
    lappend nets [$iterm getNet]
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    drop_if_unused $net
  }
}

# A net that lost its last load goes, with the cells that drove only it.
proc drop_if_unused {net} {
  if {$net eq "NULL" || [net_loads $net] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    remove_unloaded $driver
  }
}

# The output port leaves its old net for the chain's.
proc drive_port {port_name net} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    drop_if_unused $old
  }
  $bterm connect $net
}

# Joins a pin of a block to the chain, away from whatever the netlist tied
# it to.
proc rewire_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    drop_if_unused $old
  }
  $iterm connect $net
}

# Chains run first through the blocks, in the order given, whose chains end
# in their own lockup latches. The flops of this level are then cut into bands
# of equal count from south to north, one a chain, and each band is
# serpentined from its start side. Each domain of a band is one stretch, with
# a lockup latch wherever the domain changes and one before the scan output.
proc scan_stitch {in_pattern out_pattern {blocks {}} {start west} {latch_prefix scan_lockup}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch_master(rise) [$db findMaster DLLx1_ASAP7_75t_R]
  set latch_master(fall) [$db findMaster DHLx1_ASAP7_75t_R]

  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${in_pattern}\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
      lappend inputs [list $index $name]
    }
    if {[regexp "^${out_pattern}\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
      lappend outputs [list $index $name]
    }
  }
  set inputs [lsort -integer -index 0 $inputs]
  set outputs [lsort -integer -index 0 $outputs]
  set chains [llength $inputs]
  if {$chains == 0 || $chains != [llength $outputs]} {
    error "scan: $chains inputs and [llength $outputs] outputs"
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
      set domain($inst) "[clock_root $inst] [flop_edge $inst]"
    }
  }
  set total [llength $flops]
  if {$total < $chains} {
    error "scan: $total flops for $chains chains"
  }

  # bands by y
  set keyed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    lappend keyed [list $y $x $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set column [expr {int(4.0 * [[$db getTech] getDbUnitsPerMicron])}]

  set latches 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [port_net [lindex $inputs $chain 1]]
    foreach child $blocks {
      rewire_pin [$child findITerm "${in_pattern}\[$chain\]"] $net
      set net [new_net "[$child getName]_${out_pattern}_$chain"]
      rewire_pin [$child findITerm "${out_pattern}\[$chain\]"] $net
    }

    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band {}
    foreach item [lrange $keyed $first $last] {
      lappend band [lindex $item 2]
    }

    # one stretch per domain; the roots go by mean x from the start side,
    # and a root's falling-edge flops go ahead of its rising ones
    array unset stretch
    array unset root_x
    foreach inst $band {
      lappend stretch($domain($inst)) $inst
      lappend root_x([lindex $domain($inst) 0]) [lindex [inst_centre $inst] 0]
    }
    set roots {}
    foreach root [array names root_x] {
      set xs $root_x($root)
      lappend roots [list $root [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    }
    set roots [lsort -integer -index 1 $roots]
    if {$start eq "east"} {
      set roots [lreverse $roots]
    }
    set stretches {}
    foreach item $roots {
      foreach edge {fall rise} {
        set key "[lindex $item 0] $edge"
        if {[info exists stretch($key)]} {
          lappend stretches $key
        }
      }
    }

    set order {}
    foreach key $stretches {
      set list [serpentine $stretch($key) $column $start]

      # A synchronizer's first stage goes just ahead of its second, so that
      # no stretch ends on it and its output feeds no other flop.
      foreach inst $list {
        if {[first_stage $inst domain]} {
          set next [second_stage $inst]
          set here [lsearch -exact $list $inst]
          set list [lreplace $list $here $here]
          set there [expr {$next eq "" ? -1 : [lsearch -exact $list $next]}]
          if {$there < 0} {
            set there [expr {max(0, [llength $list] - 1)}]
          }
          set list [linsert $list $there $inst]
        }
      }
      lappend order [list $key $list]
    }

    # The blocks' chains end in a latch already, so the first stretch here
    # needs none.
    set previous ""
    foreach item $order {
      lassign $item key list
      if {$previous ne "" && [lindex $domain($previous) 0] ne [lindex $key 0]} {
        set net [lockup_latch ${latch_prefix}_${chain}_[incr latches] $previous latch_master \
          [lindex $list 0]]
      }
      foreach inst $list {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [new_net [$inst getName]_scan]
          [$inst findITerm QN] connect $net
        }
        set previous $inst
      }
    }
    set net [lockup_latch ${latch_prefix}_${chain}_[incr latches] $previous latch_master]
    drive_port [lindex $outputs $chain 1] $net
    puts "scan: chain $chain has [llength $blocks] blocks and [expr {$last - $first + 1}] flops\
      in [llength $order] stretches"
  }
  puts "scan: $total flops in $chains chains, $latches lockup latches"
}

# The next stop of a chain after a net: a scan input, a block's chain input,
# a lockup latch or the output port, looked for through the repeaters that
# repair put in.
proc chain_next {net latch_prefix in_pattern out_pattern} {
  set queue [list $net]
  for {set step 0} {$step < [llength $queue] && $step < 64} {incr step} {
    set net [lindex $queue $step]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match ${out_pattern}* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {[$inst isBlock] && [string match ${in_pattern}* $pin]} {
        return [list block $iterm]
      }
      if {[string match ${latch_prefix}* [$inst getName]]} {
        return [list latch $inst]
      }
      if {[is_repeater [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return {}
}

# Follows every chain from its input port and writes what it finds; an error
# if a chain breaks, loops or misses a scan flop.
proc scan_report {in_pattern out_pattern file {latch_prefix scan_lockup}} {
  set block [ord::get_db_block]
  set flops 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      incr flops
    }
  }
  set out [open $file w]
  set seen 0
  set broken 0
  foreach name [ports_matching [list ${in_pattern}*]] {
    set net [[$block findBTerm $name] getNet]
    set length 0
    set latches 0
    set blocks 0
    set domains {}
    set end ""
    while {1} {
      set next [chain_next $net $latch_prefix $in_pattern $out_pattern]
      if {$next eq ""} {
        set end "broken after $length flops"
        incr broken
        break
      }
      lassign $next kind object
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      if {$kind eq "latch"} {
        incr latches
        set net [[$object findITerm Q] getNet]
        continue
      }
      if {$kind eq "block"} {
        set pin [string map [list $in_pattern $out_pattern] [[$object getMTerm] getName]]
        set net [[[$object getInst] findITerm $pin] getNet]
        incr blocks
        continue
      }
      incr length
      if {$length > $flops} {
        set end "loop"
        incr broken
        break
      }
      set root [clock_root $object]
      if {[lindex $domains end] ne $root} {
        lappend domains $root
      }
      set net [[$object findITerm QN] getNet]
    }
    incr seen $length
    puts $out [format "%-14s %-16s %2d blocks %6d flops %3d latches  %s" \
      $name $end $blocks $length $latches $domains]
  }
  puts $out "scan flops in chains $seen of $flops"

  # scan enable tree
  set queue [list [[$block findBTerm scan_en] getNet]]
  set repeaters 0
  set enables 0
  set widest 0
  for {set step 0} {$step < [llength $queue]} {incr step} {
    set net [lindex $queue $step]
    set loads [net_loads $net]
    set widest [expr {max($widest, $loads)}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SE" || [$inst isBlock]} {
        incr enables
      } elseif {[is_repeater [$inst getMaster]]} {
        incr repeaters
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  puts $out "scan_en reaches $enables enables through $repeaters repeaters,\
    at most $widest loads a net, [net_loads [lindex $queue 0]] at the port"
  close $out
  if {$broken || $seen != $flops} {
    error "scan: $broken broken chains, $seen of $flops flops on chains (see $file)"
  }
}
