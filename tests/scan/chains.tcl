# Scan chains of a stitched netlist against the stitching's report, with the length and
# polarity that the shift bench is to expect of each chain

proc usage {} {
  puts stderr "usage: chains.tcl -netlist FILE -report RPT \[-lane-netlist FILE -lane-report RPT\] -out DIR"
  puts stderr "writes chains.txt, order.txt and plusargs.f into DIR, and exits 1 where the netlist and reports differ"
  exit 2
}

array set option {-lane-netlist "" -lane-report ""}
foreach {key value} $argv {
  if {$key ni {-netlist -report -lane-netlist -lane-report -out}} {
    usage
  }
  set option($key) $value
}
foreach key {-netlist -report -out} {
  if {![info exists option($key)]} {
    usage
  }
}

# Netlist reader
# Keeps, for each module, its port ranges, each instance's cell and pin connections, and
# the loads of every net. Names are stored without the escape and its closing space.

proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

proc read_netlist {file} {
  global cell pins loads ports
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {//[^\n]*} $text "" text

  set module ""
  foreach statement [regexp -all -inline {[^;]+;} $text] {
    set statement [string trim $statement]
    regsub {^endmodule\s*} $statement "" statement
    if {[regexp {^module\s+(\S+)} $statement -> name]} {
      set module $name
      regsub {^module[^;]*\)\s*;} $statement "" statement
      set statement [string trim $statement]
    }
    if {$statement eq "" || $module eq ""} {
      continue
    }
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $statement -> dir msb lsb name]} {
      if {$msb eq ""} {
        set ports($module,$name) [list $dir]
      } else {
        set ports($module,$name) [list $dir $msb $lsb]
      }
      continue
    }
    if {[regexp {^(wire|supply0|supply1)\M} $statement]} {
      continue
    }
    # An assignment between two nets acts as a buffer.
    if {[regexp {^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;$} $statement -> target source]} {
      set inst "assign [net_name $target]"
      set cell($module,$inst) ASSIGN
      set pins($module,$inst) [list A [list net [net_name $source]] Y [list net [net_name $target]]]
      lappend loads($module,[net_name $source]) [list $inst A]
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*;$} $statement -> master inst body]} {
      error "$file: unparsed statement: [string range $statement 0 120]"
    }
    set inst [net_name $inst]
    set cell($module,$inst) $master
    lappend pins($module,$inst)
    foreach {-> pin connection} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      set connection [string trim $connection]
      if {$connection eq ""} {
        continue
      }
      if {[string index $connection 0] eq "\{"} {
        set bits {}
        foreach part [split [string range $connection 1 end-1] ,] {
          lappend bits [net_name $part]
        }
        lappend pins($module,$inst) $pin [list bus $bits]
      } else {
        set net [net_name $connection]
        lappend pins($module,$inst) $pin [list net $net]
        lappend loads($module,$net) [list $inst $pin]
      }
    }
  }
  if {$module eq ""} {
    error "$file: no module"
  }
  return $module
}

# The bus pins of a block instance: bit i of the port is the element that the
# concatenation lists at the port's msb - i.
proc bus_loads {module block_module} {
  global cell pins loads ports
  foreach key [array names cell $module,*] {
    set inst [string range $key [string length $module,] end]
    if {$cell($key) ne $block_module} {
      continue
    }
    foreach {pin connection} $pins($key) {
      lassign $connection kind value
      if {$kind ne "bus"} {
        continue
      }
      if {![info exists ports($block_module,$pin)] || [llength $ports($block_module,$pin)] != 3} {
        error "$inst: bus on $pin, which $block_module does not declare as a bus"
      }
      lassign $ports($block_module,$pin) dir msb lsb
      if {[llength $value] != $msb - $lsb + 1} {
        error "$inst: $pin has [llength $value] bits, $block_module declares [expr {$msb - $lsb + 1}]"
      }
      set bit $msb
      foreach net $value {
        lappend pins($key) "$pin\[$bit\]" [list net $net]
        lappend loads($module,$net) [list $inst "$pin\[$bit\]"]
        incr bit -1
      }
    }
  }
}

proc connection {module inst pin} {
  global pins
  foreach {name value} $pins($module,$inst) {
    if {$name eq $pin && [lindex $value 0] eq "net"} {
      return [lindex $value 1]
    }
  }
  return ""
}

proc kind_of {master} {
  global chain_of_block
  if {[info exists chain_of_block($master,0)]} {
    return block
  }
  if {[regexp {^SDF[HL]x} $master]} {
    return flop
  }
  if {[regexp {^D[HL]Lx} $master]} {
    return latch
  }
  if {[regexp {^(BUF|HB|ASSIGN$)} $master]} {
    return buffer
  }
  # Timing repair also puts clock inverters (CKINVDC) on data paths.
  if {[regexp {^(INV|CKINVDC)} $master]} {
    return inverter
  }
  return other
}

# Next stop after a net: a scan input, a lockup latch, a block's chain input or a scan
# output port, looked for through buffers and inverters. Returns the stop and the
# inversion of the repeaters on the way.
proc next_stop {module net} {
  global cell loads ports
  set queue [list [list $net 0]]
  for {set step 0} {$step < [llength $queue] && $step < 64} {incr step} {
    lassign [lindex $queue $step] net inverted
    if {[regexp {^scan_out\[(\d+)\]$} $net -> bit] && [info exists ports($module,scan_out)]} {
      return [list port $net $inverted]
    }
    if {![info exists loads($module,$net)]} {
      continue
    }
    set through {}
    foreach load $loads($module,$net) {
      lassign $load inst pin
      set kind [kind_of $cell($module,$inst)]
      if {$kind eq "flop" && $pin eq "SI"} {
        return [list flop $inst $inverted]
      }
      if {$kind eq "latch" && $pin eq "D" && [string match *scan_lockup* $inst]} {
        return [list latch $inst $inverted]
      }
      if {$kind eq "block" && [regexp {^scan_in\[(\d+)\]$} $pin]} {
        return [list block [list $inst $pin] $inverted]
      }
      if {$kind in {buffer inverter} && $pin eq "A"} {
        set out [connection $module $inst Y]
        if {$out ne ""} {
          lappend through [list $out [expr {$inverted ^ ($kind eq "inverter")}]]
        }
      }
    }
    lappend queue {*}$through
  }
  return {}
}

# Follows every chain of a module from its scan_in ports. A chain's polarity is 1 when
# scan_out gives the complement of the bit that entered.
proc trace_module {module} {
  global cell ports chain_of_block order
  if {![info exists ports($module,scan_in)] || [llength $ports($module,scan_in)] != 3} {
    error "$module has no scan_in bus"
  }
  lassign $ports($module,scan_in) dir msb lsb
  set flops 0
  foreach key [array names cell $module,*] {
    if {[kind_of $cell($key)] eq "flop"} {
      incr flops
    }
  }
  set seen 0
  set result {}
  for {set chain $lsb} {$chain <= $msb} {incr chain} {
    set net "scan_in\[$chain\]"
    set length 0
    set inverted 0
    set latches 0
    set blocks 0
    set end ""
    set order($module,$chain) {}
    while {$end eq ""} {
      set stop [next_stop $module $net]
      if {$stop eq ""} {
        set end "broken"
        break
      }
      lassign $stop kind object through
      set inverted [expr {$inverted ^ $through}]
      switch $kind {
        port {
          set end $object
        }
        latch {
          incr latches
          set net [connection $module $object Q]
        }
        block {
          lassign $object inst pin
          regexp {\[(\d+)\]} $pin -> bit
          lassign $chain_of_block($cell($module,$inst),$bit) block_length block_inverted block_end
          if {$block_end ne "scan_out\[$bit\]"} {
            set end "broken in $inst"
            break
          }
          incr length $block_length
          set inverted [expr {$inverted ^ $block_inverted}]
          incr blocks
          set net [connection $module $inst "scan_out\[$bit\]"]
        }
        flop {
          if {[info exists visited($object)]} {
            set end "loop at $object"
            break
          }
          set visited($object) 1
          lappend order($module,$chain) $object
          incr length
          incr seen
          set inverted [expr {!$inverted}]
          set net [connection $module $object QN]
        }
      }
      if {$net eq ""} {
        set end "broken"
      }
    }
    lappend result [list $chain $length $inverted $end $latches $blocks [llength $order($module,$chain)]]
  }
  return [list $result $seen $flops]
}

# Scan report
# One line a chain, as the stitching writes it. Any other line must be one of its
# summary lines.
proc read_report {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set chains {}
  foreach line $lines {
    if {[regexp {^(scan_in\[(\d+)\])\s+(\S+)\s+(\d+) blocks\s+(\d+) flops\s+(\d+) latches} $line \
        -> in chain end blocks flops latches]} {
      dict set chains $chain [list $end $blocks $flops $latches]
    } elseif {[string trim $line] ne "" && ![regexp {^scan (flops in chains|_en reaches)|^scan_en reaches} $line]} {
      error "$file: unparsed line: $line"
    }
  }
  if {[dict size $chains] == 0} {
    error "$file: no chains"
  }
  return $chains
}

# Lane first, so that the top can step over its blocks
set failures 0
if {$option(-lane-netlist) ne ""} {
  if {$option(-lane-report) eq ""} {
    usage
  }
  set lane [read_netlist $option(-lane-netlist)]
  lassign [trace_module $lane] lane_chains lane_seen lane_flops
  set lane_report [read_report $option(-lane-report)]
  foreach item $lane_chains {
    lassign $item chain length inverted end
    set chain_of_block($lane,$chain) [list $length $inverted $end]
    if {![dict exists $lane_report $chain]} {
      puts "FAIL $lane chain $chain is not in the lane report"
      incr failures
      continue
    }
    set reported [lindex [dict get $lane_report $chain] 2]
    if {$length != $reported || $end ne "scan_out\[$chain\]"} {
      puts "FAIL $lane chain $chain: $length flops to $end, the report has $reported"
      incr failures
    }
  }
  if {$lane_seen != $lane_flops} {
    puts "FAIL $lane: $lane_seen of $lane_flops scan flops on chains"
    incr failures
  }
}

set top [read_netlist $option(-netlist)]
if {$option(-lane-netlist) ne ""} {
  bus_loads $top $lane
}
lassign [trace_module $top] chains seen flops
set report [read_report $option(-report)]
if {[dict size $report] != [llength $chains]} {
  puts "FAIL the report has [dict size $report] chains, the netlist [llength $chains]"
  incr failures
}

file mkdir $option(-out)
set table [open $option(-out)/chains.txt w]
set plusargs [open $option(-out)/plusargs.f w]
puts $table [format "%-6s %8s %8s %9s %8s %7s  %s" chain expected traced polarity latches blocks end]
foreach item $chains {
  lassign $item chain length inverted end latches blocks
  set expected -1
  if {[dict exists $report $chain]} {
    lassign [dict get $report $chain] reported_end reported_blocks reported_flops reported_latches
    set expected $reported_flops
    if {$reported_blocks > 0} {
      if {![info exists chain_of_block($lane,$chain)]} {
        puts "FAIL chain $chain crosses $reported_blocks blocks, and no lane netlist was given"
        incr failures
      } else {
        incr expected [expr {$reported_blocks * [lindex [dict get $lane_report $chain] 2]}]
      }
    }
    if {$blocks != $reported_blocks || $latches != $reported_latches} {
      puts "FAIL chain $chain: $blocks blocks and $latches latches, the report has $reported_blocks and $reported_latches"
      incr failures
    }
  } else {
    puts "FAIL chain $chain is not in the report"
    incr failures
  }
  if {$length != $expected || $end ne "scan_out\[$chain\]"} {
    puts "FAIL chain $chain: $length flops to $end, expected $expected to scan_out\[$chain\]"
    incr failures
  }
  puts $table [format "%-6d %8d %8d %9d %8d %7d  %s" $chain $expected $length $inverted $latches $blocks $end]
  # The bench shifts for the reported length. Where the trace broke off, it still runs
  # with the polarity of the flops alone, so that the simulation shows the fault too.
  if {$end eq "scan_out\[$chain\]"} {
    set polarity $inverted
  } else {
    set polarity [expr {$expected % 2}]
  }
  puts $plusargs "+length$chain=[expr {max($expected, 0)}] +invert$chain=$polarity"
}
puts $table "scan flops on chains at this level: $seen of $flops"
close $table
close $plusargs
if {$seen != $flops} {
  puts "FAIL $seen of $flops scan flops on chains"
  incr failures
}

set handle [open $option(-out)/order.txt w]
foreach item $chains {
  set chain [lindex $item 0]
  set position 0
  foreach inst $order($top,$chain) {
    puts $handle "$chain [incr position] $inst"
  }
}
close $handle

exit [expr {$failures > 0}]
