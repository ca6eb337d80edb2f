# Pins by name pattern along one edge, on tracks that no supply strap takes

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lsort -dictionary $names
}

# Tracks of a layer along an edge that keep clear of the supply wires and
# of the pins already placed on that layer by their spacing plus a track, in
# database units.
proc free_tracks {layer_name edge} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set along [expr {$edge in {top bottom} ? "x" : "y"}]
  set tracks [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set keep [expr {[$layer getSpacing] + [$layer getPitch]}]

  set taken {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] ne $layer} {
          continue
        }
        if {$along eq "x"} {
          lappend taken [list [expr {[$sbox xMin] - $keep}] [expr {[$sbox xMax] + $keep}]]
        } else {
          lappend taken [list [expr {[$sbox yMin] - $keep}] [expr {[$sbox yMax] + $keep}]]
        }
      }
    }
  }

  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$along eq "x"} {
          lappend taken [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
        } else {
          lappend taken [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
        }
      }
    }
  }

  set free {}
  foreach track $tracks {
    set clear 1
    foreach span $taken {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}

# Spreads the named ports evenly over the stretch from..to (microns along the
# edge), in the order given.
proc place_edge_pins {names edge layer_name from to} {
  if {[llength $names] == 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set low [expr {round($from * $dbu)}]
  set high [expr {round($to * $dbu)}]

  set slots {}
  foreach track [free_tracks $layer_name $edge] {
    if {$track >= $low && $track <= $high} {
      lappend slots $track
    }
  }
  set count [llength $names]
  if {[llength $slots] < $count} {
    error "pins: [llength $slots] free $layer_name tracks on the $edge edge for $count ports"
  }

  set step [expr {double([llength $slots]) / $count}]
  set index 0
  foreach name $names {
    set track [lindex $slots [expr {int(($index + 0.5) * $step)}]]
    set at [microns $track]
    switch $edge {
      top    { set location [list $at [microns [$die yMax]]] }
      bottom { set location [list $at [microns [$die yMin]]] }
      left   { set location [list [microns [$die xMin]] $at] }
      right  { set location [list [microns [$die xMax]] $at] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
}

# One port at the free track nearest a point of the edge
proc place_edge_pin {name edge layer_name at} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set target [expr {round($at * $dbu)}]
  set best ""
  foreach track [free_tracks $layer_name $edge] {
    if {$best eq "" || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  set at [microns $best]
  place_edge_pins [list $name] $edge $layer_name $at $at
}
