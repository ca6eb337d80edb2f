# G13: a round on a routed level's extracted wires, as H8's top does after
# routing, in one of three steps (REPAIR): the lane clock pins' leaf buffers
# chosen on SS, TT and FF together (pins), setup at SS in functional mode
# (setup), and hold at FF in one mode (hold). The setup and hold steps read the
# parasitics first and one corner, as the sign-off does; the pins step reads
# the three corners in one session, each with the parasitics read for it, which
# gives the lane pins' arrivals of three single-corner sessions (run r20).
# Only the step's new and resized cells are placed and routed, over the old
# wires. make runs pins, setup, hold in functional mode and hold in shift mode,
# each on the last one's result.

foreach name {LEVEL_SETUP IN_DB IN_SPEF MODE_SDC OUT_DB OUT_SPEF LABEL REPAIR} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set repair $::env(REPAIR)
if {$repair ni {pins setup hold}} {
  error "REPAIR is $repair, not pins, setup or hold"
}
set corner [dict get {pins {SS TT FF} setup SS hold FF} $repair]
set pin_corners {SS TT FF}
source $::env(LEVEL_SETUP)
set label $::env(LABEL)

# A level that repairs no setup after routing, or has no lane clock pins to
# choose, passes its database on as it is.
if {($repair eq "setup" && !([info exists routed_setup_repair] && $routed_setup_repair)) ||
    ($repair eq "pins" && ![info exists routed_lane_pin_buffers])} {
  puts "hold: $label: no $repair step at this level"
  read_db $::env(IN_DB)
  write_db $::env(OUT_DB)
  file copy -force $::env(IN_SPEF) $::env(OUT_SPEF)
  exit
}

read_db $::env(IN_DB)
kit_wire_values
set_wire_rc -clock -layer $clock_wire_layer
kit_dont_use free
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$repair eq "pins"} {
  foreach one $pin_corners {
    read_spef -corner $one $::env(IN_SPEF)
  }
} else {
  read_spef $::env(IN_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

proc worst_hold {} {
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
  format "%.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

set block [ord::get_db_block]
set reports $build_dir/reports
if {$repair ne "pins"} {
  report_checks -path_delay min -group_path_count 10 -format end > $reports/5_hold_${label}_before.rpt
  puts "hold: $label $corner before [worst_hold]"
}

# What the routed top has, to tell this round's cells from it
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst isPlaced]} {
    dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  }
}

# Fillers out, so that the buffers find room
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} {
    dict unset masters [$inst getName]
    dict unset places [$inst getName]
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "hold: $fillers fillers removed"

# Each net's pins, so that a net that a removed buffer joins is routed again
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

proc worst_setup {} {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
  format "%.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# Lane clock pins
# The tree steps a lane pin's leaf buffer down on placement estimates, and a
# step can overshoot the latest pin, so a pin can end up well ahead once
# routed (lane 2 by 12 ps at SS and 16 ps at FF in run r18). Here each lane pin
# more than the window ahead of the latest at any corner gets the leaf buffer
# of the list that leaves the pins least spread on the routed wires, taking
# the largest spread over SS, TT and FF (run r19 chose at SS alone and left
# 12.1 ps at FF).
proc lane_pin_middle {name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [lindex [get_pins $name/clk_smp] 0]]
  foreach line [split $text \n] {
    if {[regexp {^\(clk_smp \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  error "hold: no clk_smp arrival at $name/clk_smp at $scene"
}

proc lane_pin_spread_at {lanes scene} {
  set middles [lmap lane $lanes {lane_pin_middle [$lane getName] $scene}]
  expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}
}

# The largest spread over the corners
proc lane_pin_spread {lanes} {
  global pin_corners
  tcl::mathfunc::max {*}[lmap one $pin_corners {lane_pin_spread_at $lanes $one}]
}

proc lane_pin_spreads {lanes} {
  global pin_corners
  join [lmap one $pin_corners {format "%.1f ps at %s" [lane_pin_spread_at $lanes $one] $one}] ", "
}

# How far each lane pin is ahead of the latest, the most over the corners
proc lane_pin_leads {lanes} {
  global pin_corners
  set leads [dict create]
  foreach one $pin_corners {
    set middles [dict create]
    foreach lane $lanes {
      dict set middles [$lane getName] [lane_pin_middle [$lane getName] $one]
    }
    set latest [tcl::mathfunc::max {*}[dict values $middles]]
    dict for {name middle} $middles {
      set lead [expr {$latest - $middle}]
      if {![dict exists $leads $name] || $lead > [dict get $leads $name]} {
        dict set leads $name $lead
      }
    }
  }
  return $leads
}

proc balance_lane_pins {} {
  global lane_master routed_lane_pin_buffers routed_lane_pin_window
  set lanes [instances_of $lane_master]
  puts "hold: lane clock pins spread before: [lane_pin_spreads $lanes]"
  foreach lane $lanes {
    set leads [lane_pin_leads $lanes]
    if {[dict get $leads [$lane getName]] <= $routed_lane_pin_window} {
      continue
    }
    set net [[$lane findITerm clk_smp] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength [$net getITerms]] != 3} {
      error "hold: [$lane getName]/clk_smp is not on a leaf buffer of its own"
    }
    set before [[$driver getMaster] getName]
    set best $before
    set best_spread [lane_pin_spread $lanes]
    foreach master $routed_lane_pin_buffers {
      replace_cell [$driver getName] $master
      set spread [lane_pin_spread $lanes]
      if {$spread < $best_spread - 0.5} {
        set best $master
        set best_spread $spread
      }
    }
    replace_cell [$driver getName] $best
    puts [format "hold: %s/clk_smp up to %.1f ps ahead of the latest lane pin, driver %s to %s, largest spread now %.1f ps" \
      [$lane getName] [dict get $leads [$lane getName]] $before $best $best_spread]
  }
  puts "hold: lane clock pins spread after: [lane_pin_spreads $lanes]"
}

global_route -start_incremental

# Setup comes first, at SS in functional mode, where a level asks for it. The
# shift stage's hold repair sees no functional setup, and can leave hold cells
# on a trunk that functional mode no longer needs (scan_en at G13's top, run
# r18). Buffer removal and sizing here read the routed parasitics as the
# sign-off does, and the hold runs after it put back what hold needs.
if {$repair eq "pins"} {
  balance_lane_pins
} elseif {$repair eq "setup"} {
  puts "hold: $label $corner setup before [worst_setup]"
  repair_timing -setup -setup_margin 0
  puts "hold: $label $corner setup after [worst_setup]"
} else {
  repair_timing -hold -hold_margin $routed_hold_margin
}

# Port buffers
# Repair at the clock tree stage can take an input's buffer away and leave the
# port driving registers (rst_smp_n after the ID change), which the sign-off
# refuses. Such a port gets its buffer back here, with the other new cells.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [$iterm getInst]
    if {![[$master getMaster] isBlock] && ![regexp {^(BUF|HB)} [[$master getMaster] getName]]} {
      incr bare
    }
  }
  if {$bare} {
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_$name -net_name port_$name
    puts "hold: port buffer for [$bterm getName], which drove $bare cells"
  }
}

# Repair moves neighbours aside for its buffers: they go back, and only the new
# cells are legalised, with every routed cell locked.
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set removed 0
foreach name [dict keys $masters] {
  if {[$block findInst $name] eq "NULL"} {
    dict unset places $name
    incr removed
  }
}
puts "hold: $label: [llength $added] buffers added, [llength $resized] cells resized, $removed removed"

# A resized cell may need room beside it, so it moves with the new ones.
foreach inst $resized {
  dict unset places [$inst getName]
}
set status [dict create]
dict for {name place} $places {
  set inst [$block findInst $name]
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  dict set status $name [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name value} $status {
  [$block findInst $name] setPlacementStatus $value
}
check_placement
set moved 0
dict for {name place} $places {
  if {[concat [[$block findInst $name] getLocation] [[$block findInst $name] getOrient]] ne $place} {
    incr moved
  }
}
puts "hold: $moved routed cells moved"
if {$moved} {
  error "hold: legalisation moved $moved routed cells"
}

# Nets of the new and resized cells, and every net whose pins changed, are
# routed again in full.
set rerouted [dict create]
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set rerouted $name $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold: [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_hold_${label}_congestion.rpt

detailed_route -output_drc $reports/5_hold_${label}_drc.rpt -droute_end_iter 64
filler_placement $filler_masters
global_connect
check_placement

set output [open $reports/5_hold_${label}_changes.txt w]
foreach inst $added {
  puts $output "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts $output "resized [$inst getName] [dict get $masters [$inst getName]] [[$inst getMaster] getName]"
}
close $output

# Extracted timing
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
if {$repair eq "pins"} {
  foreach one $pin_corners {
    read_spef -corner $one $::env(OUT_SPEF)
  }
  puts "hold: lane clock pins spread routed again: [lane_pin_spreads [instances_of $lane_master]]"
} else {
  read_spef $::env(OUT_SPEF)
  puts "hold: $label $corner after [worst_hold]"
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/5_hold_${label}.rpt
}
if {$repair eq "setup"} {
  puts "hold: $label $corner setup at the end [worst_setup]"
}
report_cell_usage > $reports/5_hold_${label}_cells.rpt

write_db $::env(OUT_DB)
