# ECO of release 1.1 on release 1.0's routed top: the patch's cones come in,
# new cells are placed with every other cell locked, new registers join the
# clock tree's leaves and the scan chains, and the changed nets are routed
# again on top of the old wires.

set corner {SS FF}
source flow/acq_top_eco/setup.tcl
source flow/lib/scan.tcl
source flow/acq_top_eco/eco_lib.tcl

foreach name {RELEASE_DB PATCH SDC} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

read_db $::env(RELEASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
kit_wire_values
set_wire_rc -clock -layer $clock_wire_layer
kit_dont_use free
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set reports $build_dir/reports

# What release 1.0 has, to tell the ECO's cells and changes from it
set release_masters [dict create]
set eco_registers [dict create]
foreach inst [$block getInsts] {
  dict set release_masters [$inst getName] [[$inst getMaster] getName]
  if {[is_register $inst]} {
    dict set eco_registers [register_name [$inst getName]] $inst
  }
}

# Fillers out, so that new cells find room
remove_fillers

global_route -start_incremental

# Patch
source $::env(PATCH)
set left [eco_apply]
set removed [eco_sweep $left]
puts "eco: [llength $eco_added] cells added, [llength $removed] cells of the old logic removed"
set output [open $reports/5_eco_removed.txt w]
puts $output [join [lsort $removed] \n]
close $output

# Each new cell starts at the mean place of the cells it connects to, in
# rounds, so that cells deep in a cone follow their neighbours.
proc neighbours_centre {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [dict exists $placed [$peer getName]]} {
        lassign [dict get $placed [$peer getName]] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![$inst isBlock]} {
    dict set placed [$inst getName] [inst_centre $inst]
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $eco_added {
    set centre [neighbours_centre $inst $placed]
    if {$centre ne ""} {
      dict set placed [$inst getName] $centre
    }
  }
}
set eco_added_names [dict create]
foreach inst $eco_added {
  dict set eco_added_names [$inst getName] 1
  if {![dict exists $placed [$inst getName]]} {
    error "new cell [$inst getName] connects to nothing placed"
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# New registers take the clock leaf and scan enable of the nearest release 1.0
# register on their clock, and follow it on its scan chain. A leaf takes at
# most a few new registers, so that its latency hardly moves (twelve on one
# leaf made it 11 ps later at SS in a first try).
set leaf_limit 3
set leaf_added [dict create]
foreach record $eco_new_registers {
  lassign $record name master clock
  set inst [$block findInst $name]
  lassign [inst_centre $inst] x y
  set nearest ""
  foreach peer_name [dict get $eco_clock_groups $clock] {
    set peer [dict get $eco_registers $peer_name]
    if {![is_scan_flop $peer] || [dict exists $eco_added_names [$peer getName]]} {
      continue
    }
    set leaf [[[$peer findITerm CLK] getNet] getName]
    if {[dict exists $leaf_added $leaf] && [dict get $leaf_added $leaf] >= $leaf_limit} {
      continue
    }
    lassign [inst_centre $peer] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $peer
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no scan register of release 1.0 on the clock of $name"
  }
  dict incr leaf_added [[[$nearest findITerm CLK] getNet] getName]
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]

  set next [chain_next [[$nearest findITerm QN] getNet] scan_lockup scan_in scan_out]
  lassign $next kind stop
  switch $kind {
    flop { set pin [$stop findITerm SI] }
    latch { set pin [$stop findITerm D] }
    block { set pin $stop }
    port { set pin $stop }
    default { error "the chain after [$nearest getName] leads nowhere" }
  }
  set chain_net [$pin getNet]
  $pin disconnect
  [$inst findITerm SI] connect $chain_net
  $pin connect [[$inst findITerm QN] getNet]
  puts "eco: [$inst getName] on [[[$inst findITerm CLK] getNet] getName], after [$nearest getName] on its chain"
}

# Only new cells move.
set places [release_places]
lock_release_cells 1
detailed_placement
lock_release_cells 0
check_placement
report_moved $places placement

global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

# Repair may size and buffer only what the change touched: the new cells and
# the nets that meet them. On global routes it would otherwise size and buffer
# the whole top again (1,028 cells resized in a first try).
hold_untouched 1

# Repair on global routes, with release 1.0's hold margin
estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count 10 -format end > $reports/5_eco_hold_before.rpt
report_checks -path_delay max -group_path_count 10 -format end > $reports/5_eco_setup_before.rpt
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

hold_untouched 0
restore_places $places

# Cells that repair added join the ECO's cells, and resized ones are listed.
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $release_masters $name]} {
    if {![dict exists $eco_added_names $name]} {
      lappend eco_added $inst
      dict set eco_added_names $name 1
    }
  } elseif {[dict get $release_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
puts "eco: [llength $eco_added] cells added in all, [llength $resized] resized"

lock_release_cells 1
detailed_placement
lock_release_cells 0
check_placement
report_moved $places "second placement"

# Every net that meets an added or resized cell is routed again in full.
set rerouted [unwire_touched $resized]
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion_after_repair.rpt

# Detailed route on top of the old wires, then fillers
detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter 64
filler_placement $filler_masters
global_connect
check_placement
report_moved $places route

# Figures of the change, and the added cells for the next rounds
set output [open $build_dir/5_1_eco_added.txt w]
puts $output [join [lsort [dict keys $eco_added_names]] \n]
close $output
set output [open $reports/5_eco_changes.txt w]
puts $output "added [llength $eco_added]"
puts $output "removed [llength $removed]"
puts $output "resized [llength $resized]"
puts $output "rerouted [llength $rerouted]"
foreach name $resized {
  puts $output "resized $name"
}
close $output

# Extracted timing
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_1_eco.spef
foreach one $corner {
  read_spef -corner $one $build_dir/5_1_eco.spef
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew fanout} > $reports/5_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/5_eco_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/5_eco_limits.rpt
report_cell_usage > $reports/5_eco_cells.rpt
report_stage_summary $reports/5_eco_summary.rpt eco $placed_setup_share

write_db $build_dir/5_1_eco.odb
