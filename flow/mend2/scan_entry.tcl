# Scan stitching of a top whose chains come out of a row of blocks: as
# scan_stitch in flow/lib/scan.tcl, but each chain's part in the top begins at
# the band's flop nearest the pin where the chain leaves the last block, with a
# lockup latch behind it where its clock root differs from the first
# stretch's. The link from a block's lockup latch has half a period, so its
# first flop must not lie across the band. Where ::scan_out_clock names a
# driver pin, the latch before each scan output is clocked from its net, the
# clock that the output is timed against: a latch on a gated clock opens that
# much later, in a path of half a period.

# The flop of a list whose centre lies nearest to a box's centre, by
# Manhattan distance
proc nearest_flop {flops box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach inst $flops {
    lassign [inst_centre $inst] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  puts [format "scan: entry at %.1f %.1f um, nearest flop %s, %.1f um away" \
    [expr {$x / $unit}] [expr {$y / $unit}] [$best getName] [expr {$best_distance / $unit}]]
  return $best
}

proc scan_stitch_entry {in_pattern out_pattern {blocks {}} {start west} {latch_prefix scan_lockup}} {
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
    set entry [[$block findBTerm [lindex $inputs $chain 1]] getBBox]
    foreach child $blocks {
      rewire_pin [$child findITerm "${in_pattern}\[$chain\]"] $net
      set net [new_net "[$child getName]_${out_pattern}_$chain"]
      set pin [$child findITerm "${out_pattern}\[$chain\]"]
      rewire_pin $pin $net
      set entry [$pin getBBox]
    }

    set band_first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band {}
    foreach item [lrange $keyed $band_first $last] {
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

    # The flop nearest the entry leaves its place and goes first, as a stretch
    # of its own where its domain is not the first stretch's. Synchronizer
    # stages stay where they are.
    array unset synchronizer
    foreach inst $band {
      if {[first_stage $inst domain]} {
        set synchronizer($inst) 1
        set next [second_stage $inst]
        if {$next ne ""} {
          set synchronizer($next) 1
        }
      }
    }
    set candidates {}
    foreach inst $band {
      if {![info exists synchronizer($inst)]} {
        lappend candidates $inst
      }
    }
    set entry_flop [nearest_flop $candidates $entry]
    set moved {}
    foreach item $order {
      lassign $item key list
      set here [lsearch -exact $list $entry_flop]
      if {$here >= 0} {
        set list [lreplace $list $here $here]
      }
      if {[llength $list] > 0} {
        lappend moved [list $key $list]
      }
    }
    set entry_key $domain($entry_flop)
    if {[llength $moved] > 0 && [lindex $moved 0 0] eq $entry_key} {
      lset moved 0 1 [linsert [lindex $moved 0 1] 0 $entry_flop]
      set order $moved
    } else {
      set order [linsert $moved 0 [list $entry_key [list $entry_flop]]]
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
    set name ${latch_prefix}_${chain}_[incr latches]
    set net [lockup_latch $name $previous latch_master]
    if {[info exists ::scan_out_clock]} {
      set driver [$block findInst [file dirname $::scan_out_clock]]
      if {$driver eq "NULL"} {
        error "scan: no instance for $::scan_out_clock"
      }
      set clock [[$driver findITerm [file tail $::scan_out_clock]] getNet]
      [[$block findInst $name] findITerm CLK] connect $clock
    }
    drive_port [lindex $outputs $chain 1] $net
    puts "scan: chain $chain has [llength $blocks] blocks and [expr {$last - $band_first + 1}] flops\
      in [llength $order] stretches"
  }
  puts "scan: $total flops in $chains chains, $latches lockup latches"
}
