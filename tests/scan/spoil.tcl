# Copy of a stitched netlist with one chain fault, for the negative test
#   tclsh spoil.tcl break IN OUT ORDER CHAIN POSITION
#   tclsh spoil.tcl swap IN OUT ORDER CHAIN POSITION CHAIN POSITION
# ORDER is the order.txt of the scan trace. break ties the scan input of that flop to 0;
# swap exchanges the scan inputs of the two flops.

lassign $argv mode in out order_file
set picks [lrange $argv 4 end]
if {!($mode eq "break" && [llength $picks] == 2) && !($mode eq "swap" && [llength $picks] == 4)} {
  puts stderr "usage: spoil.tcl break|swap IN OUT ORDER CHAIN POSITION \[CHAIN POSITION\]"
  exit 2
}

set handle [open $order_file]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 3} {
    set flop([lindex $line 0],[lindex $line 1]) [lindex $line 2]
  }
}
close $handle

set targets {}
foreach {chain position} $picks {
  if {![info exists flop($chain,$position)]} {
    puts stderr "no flop $position on chain $chain"
    exit 1
  }
  lappend targets $flop($chain,$position)
}

set handle [open $in]
set text [read $handle]
close $handle

# scan input of each target, by statement
set statements [regexp -all -inline {[^;]*;} $text]
set tail [string range $text [string length [join $statements ""]] end]
array set found {}
set index 0
foreach statement $statements {
  if {[regexp {^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(} $statement -> master name]} {
    set name [string trim $name]
    if {[string index $name 0] eq "\\"} {
      set name [string range $name 1 end]
    }
    if {$name in $targets} {
      if {![regexp {\.SI\(([^()]*)\)} $statement -> net]} {
        puts stderr "$name has no scan input"
        exit 1
      }
      set found($name) [list $index $net]
    }
  }
  incr index
}
foreach name $targets {
  if {![info exists found($name)]} {
    puts stderr "$name is not in $in"
    exit 1
  }
}

proc rewire {index net} {
  global statements
  set statement [lindex $statements $index]
  regsub {\.SI\([^()]*\)} $statement ".SI($net)" statement
  lset statements $index $statement
}

if {$mode eq "break"} {
  lassign $found([lindex $targets 0]) index net
  rewire $index "1'b0"
  puts "broken: [lindex $targets 0] (chain [lindex $picks 0], flop [lindex $picks 1]) takes 0 instead of $net"
} else {
  lassign $found([lindex $targets 0]) first_index first_net
  lassign $found([lindex $targets 1]) second_index second_net
  rewire $first_index $second_net
  rewire $second_index $first_net
  puts "swapped: scan inputs of [lindex $targets 0] (chain [lindex $picks 0], flop [lindex $picks 1])\
    and [lindex $targets 1] (chain [lindex $picks 2], flop [lindex $picks 3])"
}

set handle [open $out w]
puts -nonewline $handle "[join $statements ""]$tail"
close $handle
