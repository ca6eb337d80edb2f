#!/usr/bin/env tclsh
# Plants one floorplan or scan fault in a copy of a placed DEF

lassign $argv fault source target
set input [open $source]
set text [read $input]
close $input

switch $fault {
  turned-macro {
    # the first macro of the west column faces the lane's edge
    if {![regsub {(\n\s*- \S+ fakeregfile_\S+ \+ (?:FIXED|FIRM|PLACED) \( \d+ \d+ \) )FN } $text {\1N } text]} {
      error "no mirrored macro in $source"
    }
  }
  broken-chain {
    # one flop loses its scan input
    if {![regsub {\( (\S+) SI \)} $text {} text]} {
      error "no scan input in $source"
    }
  }
  keep-out {
    # one cell moves onto the first macro
    if {![regexp {\n\s*- \S+ fakeregfile_\S+ \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)} $text -> x y]} {
      error "no macro in $source"
    }
    if {![regsub {(\n\s*- \S+ [A-Z]\w+_ASAP7_75t_\w+ \+ PLACED \( )\d+ \d+( \))} $text "\\1$x $y\\2" text]} {
      error "no placed cell in $source"
    }
  }
  pin-side {
    # scan_in[0] moves to the east edge
    if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
      error "no die area in $source"
    }
    set pattern {(- scan_in\[0\] [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) )(\w+)}
    if {![regsub $pattern $text "\\1$x1\\3W" text]} {
      error "no pin scan_in\[0\] in $source"
    }
  }
  square-outline {
    # the die grows north until it is 2:1
    if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
      error "no die area in $source"
    }
    set y1 [expr {$y0 + ($x1 - $x0) / 2}]
    regsub {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text "DIEAREA ( $x0 $y0 ) ( $x1 $y1 )" text
  }
  default {
    error "unknown fault $fault"
  }
}

set output [open $target w]
puts -nonewline $output $text
close $output
