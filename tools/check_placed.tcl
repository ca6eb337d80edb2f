# A placed level before the clock tree: legal macros, supplied cells and
# constraints that match and reach every endpoint (laypnr, under --no-guess)

source flow/$::env(BLOCK)/setup.tcl
read_db $::env(ODB)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set faults 0

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    puts "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro [$inst getName] leaves the core"
    incr faults
  }
  foreach other $macros {
    if {$other eq $inst} {
      break
    }
    set near [$other getBBox]
    if {[$box xMax] > [$near xMin] && [$box xMin] < [$near xMax] &&
        [$box yMax] > [$near yMin] && [$box yMin] < [$near yMax]} {
      puts "macros [$inst getName] and [$other getName] overlap"
      incr faults
    }
  }
}

# Supply pins
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr open] <= 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$open > 0} {
  puts "$open supply pins on no net"
  incr faults
}
check_run -note [list macros_and_supplies [expr {$faults ? "fail" : "pass"}] "$faults faults"]
if {$faults > 0} {
  error "$faults macro or supply faults"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_placement -verbose
check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops

check_run {placement power_grid clocked timed}
