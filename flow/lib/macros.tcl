# Macro columns and the room kept beside their pins

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $item 1]
  }
  return $insts
}

proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  expr {$steps * $grid}
}

# Stacks macros upwards from y, gap apart, with their lower left corner at x.
# Every corner lies on the grid (microns) so that M4 pins meet their tracks.
proc place_macro_column {insts x y orientation grid {gap 0}} {
  foreach inst $insts {
    set height [microns [[$inst getMaster] getHeight]]
    set at_y [snap $y $grid up]
    place_macro -macro_name [$inst getName] -location [list $x $at_y] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {$at_y + $height + $gap}]
  }
  return $y
}

# A placement blockage of low density over a box, cut into pieces beside the
# taps and end caps in it, which must not lie under a blockage.
proc partial_blockage {x0 y0 x1 y1 density} {
  set keep 0.054
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[microns [$box xMin]] - $keep}]
    set right [expr {[microns [$box xMax]] + $keep}]
    if {$right <= $x0 || $left >= $x1 || [microns [$box yMax]] <= $y0 || [microns [$box yMin]] >= $y1} {
      continue
    }
    lappend taken [list $left $right]
  }
  set from $x0
  foreach span [lsort -real -index 0 $taken] {
    lassign $span left right
    if {$left - $from >= 2 * $keep} {
      create_blockage -region [list $from $y0 $left $y1] -max_density $density
    }
    set from [expr {max($from, $right)}]
  }
  if {$x1 - $from >= 2 * $keep} {
    create_blockage -region [list $from $y0 $x1 $y1] -max_density $density
  }
}

# A strip of low placement density along the pin edge of each macro keeps
# room for the hold buffers that its inputs will need. It starts past the
# row halo and the end caps.
proc pin_edge_strips {insts width density gap} {
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    if {[$inst getOrient] in {MY R180}} {
      partial_blockage [expr {$x1 + $gap}] $y0 [expr {$x1 + $gap + $width}] $y1 $density
    } else {
      partial_blockage [expr {$x0 - $gap - $width}] $y0 [expr {$x0 - $gap}] $y1 $density
    }
  }
}
