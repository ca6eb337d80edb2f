# H8 outline: lane and top solved together from both levels' synthesized
# netlists, as the plan's section Derivative H8 derives them. The lane's width
# is the one at which the top, with the lanes as blocks at the planned
# utilisation, comes nearest 3:1.

source flow/lib/kit.tcl
source flow/lib/scan.tcl

foreach name {LANE_NETLIST TOP_NETLIST} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "outline: $name is not set or missing"
  }
}

set utilisation 0.56
set core_margin 1.08
set channel 10.0
set block_grid 0.192
set aspect_goal 3.0
set site_width 0.054
set row_height 0.27

read_kit SS {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256}

# Cell area after scan and memory area of a synthesized netlist, summed
# through its hierarchy. The top's lanes are blocks and are not counted; any
# other name that is neither a module of the netlist nor a kit master stops
# the script.
proc netlist_modules {netlist} {
  set file [open $netlist]
  set modules {}
  set name ""
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+([^\s(]+)} $line -> name]} {
      dict set modules $name {}
    } elseif {[regexp {^endmodule} $line]} {
      set name ""
    } elseif {$name ne "" && [regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+\S+\s*\($} $line -> master]} {
      dict lappend modules $name $master
    }
  }
  close $file
  return $modules
}

proc module_areas {modules name skip} {
  set cells 0.0
  set macros 0.0
  set count 0
  foreach master [dict get $modules $name] {
    if {$master in $skip} {
      continue
    }
    if {[dict exists $modules $master]} {
      lassign [module_areas $modules $master $skip] sub_count sub_cells sub_macros
      incr count $sub_count
      set cells [expr {$cells + $sub_cells}]
      set macros [expr {$macros + $sub_macros}]
      continue
    }
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} {
      error "outline: $master is neither a module nor a kit master"
    }
    set twin [scan_twin $found]
    if {$twin ne "" && $twin ne "NULL"} {
      set found $twin
    }
    set area [expr {[microns [$found getWidth]] * [microns [$found getHeight]]}]
    if {[$found isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  list $count $cells $macros
}

lassign [module_areas [netlist_modules $::env(LANE_NETLIST)] acq_lane_h8 {}] lane_count lane_cells lane_macros
lassign [module_areas [netlist_modules $::env(TOP_NETLIST)] acq_top_h8 acq_lane_h8] top_count top_cells top_macros
foreach {level count} [list lane $lane_count top $top_count] {
  if {$count == 0} {
    error "outline: no cells found in the $level's netlist"
  }
}
puts [format "lane: %d cells, %.1f um2 after scan, memories %.1f um2" $lane_count $lane_cells $lane_macros]
puts [format "top: %d cells, %.1f um2 after scan, memories %.1f um2" $top_count $top_cells $top_macros]

# Lane outline of a width, as the lane's floorplan computes it
proc lane_outline {width} {
  global lane_cells lane_macros utilisation core_margin site_width row_height
  set sites [expr {int(floor(($width - 2 * $core_margin) / $site_width))}]
  set rows [expr {int(ceil(($lane_cells + $lane_macros) / $utilisation / ($sites * $site_width) / $row_height))}]
  list [expr {$sites * $site_width + 2 * $core_margin}] [expr {$rows * $row_height + 2 * $core_margin}]
}

# Top outline around eight lanes, as the top's floorplan computes it
proc top_outline {lane_width lane_height} {
  global top_cells top_macros utilisation core_margin site_width row_height channel block_grid
  set pitch [expr {ceil(($lane_width + $channel) / $block_grid - 1e-9) * $block_grid}]
  set row [expr {7 * $pitch + $lane_width}]
  set sites [expr {int(ceil(($row + $block_grid) / $site_width))}]
  set core_width [expr {$sites * $site_width}]
  set core_area [expr {($top_cells + $top_macros + 8 * $lane_width * $lane_height) / $utilisation}]
  set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
  list [expr {$core_width + 2 * $core_margin}] [expr {$rows * $row_height + 2 * $core_margin}] \
    [expr {$pitch - $lane_width}]
}

set best ""
for {set width 40.0} {$width <= 60.0} {set width [expr {$width + 0.1}]} {
  lassign [lane_outline $width] lane_width lane_height
  lassign [top_outline $lane_width $lane_height] top_width top_height gap
  set aspect [expr {$top_width / $top_height}]
  if {$best eq "" || abs($aspect - $aspect_goal) < abs([lindex $best 0] - $aspect_goal)} {
    set best [list $aspect $width $lane_width $lane_height $top_width $top_height $gap]
  }
}
lassign $best aspect setting lane_width lane_height top_width top_height gap
puts [format "lane_width setting %.1f: lane %.3f x %.3f um, top %.3f x %.3f um (%.2f:1), channels %.2f um" \
  $setting $lane_width $lane_height $top_width $top_height $aspect $gap]
puts [format "die areas: lane %.1f um2, top %.1f um2" [expr {$lane_width * $lane_height}] \
  [expr {$top_width * $top_height}]]
