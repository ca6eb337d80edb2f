# Top clock tree of release 1.4 and G13 release 1.3: the released grade's top
# tree script (flow/BLOCK/cts.tcl), run as it stands, with these changes to the
# tree that it builds:
#
# - The leaves drive clusters of a set size (leaf_cluster_size). Unset, the
#   tree builder sizes them by a slew aim that it eases only where rows lack
#   room, so the depth of the clk_smp tree, and with it the delay to the lane
#   clock pins that are balanced against its deepest leaves, follows the
#   placement. The plan budgets 280 ps from the clk_smp port to the latest
#   lane clock pin (Clocks, Insertion and skew).
# - Each lane clock pin has a leaf buffer of its own: with larger clusters the
#   builder hangs neighbouring lanes on one leaf, and the steps below and the
#   released script's lane pin step size each lane's own leaf.
# - G13's scan-out latches take their clock one buffer above their leaf
#   (early_scan_out_latches).
# - Each lane's leaf is set by the lead of its capture flops (lead_lane_pins).

foreach name {BLOCK} {
  if {![info exists ::env($name)]} {
    error "top tree: $name is not set"
  }
}
set leaf_cluster_size 40

rename clock_tree_synthesis released_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  released_clock_tree_synthesis {*}$args -sink_clustering_size $::leaf_cluster_size
  lane_leaves_of_their_own
  if {[dict get {acq_top 0 acq_top_g13 1} $::env(BLOCK)]} {
    early_scan_out_latches
  }
  lead_lane_pins
}

# A lane pin that shares its leaf with another moves to a copy of that leaf on
# the same input net.
proc lane_leaves_of_their_own {} {
  set block [ord::get_db_block]
  foreach lane [instances_of $::lane_master] {
    set pin [$lane findITerm clk_smp]
    set net [$pin getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads == 1} {
      continue
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "top tree: [$lane getName]/clk_smp is not driven by a clock buffer"
    }
    set leaf [$driver getInst]
    set input_net [[$leaf findITerm A] getNet]
    set name [$lane getName]
    set copy [odb::dbInst_create $block [$leaf getMaster] clkbuf_lane_$name]
    set copy_net [odb::dbNet_create $block clknet_lane_$name]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    $pin disconnect
    $pin connect $copy_net
    # Beside the shared leaf; the placement after the tree legalizes it.
    set location [$leaf getLocation]
    $copy setOrient [$leaf getOrient]
    $copy setLocation [lindex $location 0] [lindex $location 1]
    $copy setPlacementStatus PLACED
    puts [format "top tree: %s/clk_smp shared %s with %d other load(s); it now has %s of its own" \
      $name [$leaf getName] [expr {$loads - 1}] [$copy getName]]
  }
}

# Capture lead. The plan asks the strip's capture flops to take clk_half 20 to
# 60 ps ahead of the clk_smp edge that launches their lane's stream. The
# released script asks the tree for that lead (capture_clock_lead), which the
# builder meets only in part, and balances the lane pins against each other;
# a tree whose lanes come out level with the top's leaves then leaves the
# leads near the lower limit. This step sets each lane's own leaf so that the
# latest of its capture flops leads its launch by capture_clock_lead,
# measured as the project's clock tree report measures it: midway between
# early and late at SS, with the lane's launch behind its clock pin
# (pin_launch_mid_mean) taken from that report on the routed lane
# (LANE_LAUNCH_REPORT). It steps the leaf through the released script's
# buffers (lane_pin_buffers), and takes no pin more than lane_shift_max past
# the latest lane pin of the tree as built, which keeps the budget to the lane
# pins. The released step then evens out the pins within its window, which
# only adds lead.
set lane_shift_max 20

# G13's scan outputs. Each chain ends in a lockup latch clocked by clk_smp
# that drives its scan_out port, and the port's output delay of 250 ps counts
# from the mean clk_smp register, which leaves the latch half of G13's 769 ps
# period less that delay from its falling edge. Leaves of 40 sinks put the
# latches on the leaves of the other clk_smp registers, as late as the latest
# of those, so each latch takes its clock from the net above its leaf, one
# buffer earlier. A leaf left without loads goes.
proc early_scan_out_latches {} {
  set block [ord::get_db_block]
  foreach port [$block getBTerms] {
    if {![string match scan_out* [$port getName]]} {
      continue
    }
    set net [$port getNet]
    set latch ""
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match DLL* $master] || [string match DHL* $master]} {
        set latch $driver
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$latch eq ""} {
      error "top tree: no latch drives [$port getName] through buffers"
    }
    set clock_pin [$latch findITerm CLK]
    set leaf_net [$clock_pin getNet]
    set leaf ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      error "top tree: [$latch getName]/CLK is not on a leaf buffer"
    }
    set parent_net [[$leaf findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent_net
    puts "top tree: [$latch getName] before [$port getName] moves from [$leaf getName] to [$parent_net getName]"
    if {[llength [$leaf_net getITerms]] == 1} {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
    }
  }
}

proc lane_launch_offset {} {
  if {![info exists ::env(LANE_LAUNCH_REPORT)] || ![file exists $::env(LANE_LAUNCH_REPORT)]} {
    error "top tree: LANE_LAUNCH_REPORT, the lane's clock tree report, is not given or missing"
  }
  set file [open $::env(LANE_LAUNCH_REPORT)]
  set text [read $file]
  close $file
  if {![regexp {"pin_launch_mid_mean":\s*(-?[0-9.]+)} $text -> offset]} {
    error "top tree: $::env(LANE_LAUNCH_REPORT) gives no pin_launch_mid_mean"
  }
  return $offset
}

# Midway between early and late at SS, less the clock's edge
proc mid_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene SS -digits 3 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> name early late] && $name eq $clock} {
      set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
      return [list [expr {($early + $late) / 2 - $edge}] [expr {$late - $edge}]]
    }
  }
  error "top tree: no rising $clock arrival at [get_full_name $pin]"
}

# Clock pins of the capture flops that a lane's stream and tracking outputs reach
proc lane_capture_pins {name} {
  set pins {}
  foreach data [get_fanout -from [get_pins [list $name/str_* $name/trk_*]] -endpoints_only] {
    set inst [get_cells -of_objects $data]
    if {![string match u_capture/* [get_full_name $inst]]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    error "top tree: no capture flop under u_capture takes $name's stream"
  }
  return [lsort -unique $pins]
}

proc lead_lane_pins {} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set offset [lane_launch_offset]
  set target $::capture_clock_lead
  set names [lmap lane [instances_of $::lane_master] {$lane getName}]
  set first_latest [tcl::mathfunc::max {*}[lmap name $names {lindex [mid_arrival [get_pins $name/clk_smp] clk_smp] 1}]]
  set ceiling [expr {$first_latest + $::lane_shift_max}]
  puts [format "top tree: lanes launch %.1f ps behind their pins; capture flops asked for %s ps of lead; latest lane pin %.1f ps, ceiling %.1f ps" \
    $offset $target $first_latest $ceiling]
  foreach name $names {
    set capture_latest [tcl::mathfunc::max {*}[lmap pin [lane_capture_pins $name] {lindex [mid_arrival $pin clk_half] 0}]]
    set need [expr {$capture_latest + $target - $offset}]
    set net [[[$block findInst $name] findITerm clk_smp] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength [$net getITerms]] != 2} {
      error "top tree: $name/clk_smp is not on a leaf buffer of its own"
    }
    set before [[$driver getMaster] getName]
    set at [lsearch -exact $::lane_pin_buffers $before]
    if {$at < 0} {
      error "top tree: $name/clk_smp is driven by $before, which is not in lane_pin_buffers"
    }
    set pin [lindex [mid_arrival [get_pins $name/clk_smp] clk_smp] 0]
    set start_lead [expr {$pin + $offset - $capture_latest}]
    foreach master [lrange $::lane_pin_buffers [expr {$at + 1}] end] {
      if {$pin >= $need} {
        break
      }
      set previous [[$driver getMaster] getName]
      replace_cell [$driver getName] $master
      estimate_parasitics -placement
      set times [mid_arrival [get_pins $name/clk_smp] clk_smp]
      if {[lindex $times 1] > $ceiling} {
        replace_cell [$driver getName] $previous
        estimate_parasitics -placement
        break
      }
      if {[lindex $times 0] > $pin} {
        set pin [lindex $times 0]
      } else {
        replace_cell [$driver getName] $previous
        estimate_parasitics -placement
      }
    }
    set pin [lindex [mid_arrival [get_pins $name/clk_smp] clk_smp] 0]
    puts [format "top tree: %s least capture lead %.1f ps, driver %s to %s, now %.1f ps" \
      $name $start_lead $before [[$driver getMaster] getName] [expr {$pin + $offset - $capture_latest}]]
  }
}

source flow/$::env(BLOCK)/cts.tcl
