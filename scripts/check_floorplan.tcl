# Floorplan and scan targets of a placed level (OpenROAD Tcl)

set level $::env(LEVEL)
set stage $::env(STAGE)

# Level names
# A grade of its own names its lane and top in LANE and TOP.
set lane_name acq_lane
if {[info exists ::env(LANE)] && $::env(LANE) ne ""} {
  set lane_name $::env(LANE)
}
set top_name acq_top
if {[info exists ::env(TOP)] && $::env(TOP) ne ""} {
  set top_name $::env(TOP)
}
if {$level eq $lane_name} {
  set role lane
} elseif {$level eq $top_name} {
  set role top
} else {
  error "unknown level $level (lane $lane_name, top $top_name)"
}

set kit $::env(FLOW_HOME)/platforms/asap7/lef
set faults 0

proc fault {text} {
  puts "FAIL $text"
  incr ::faults
}

proc pass {text} {
  puts "ok   $text"
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# Targets
# Utilization counts cells after scan plus macros (and, at the top, the lane
# outlines) over the core.
set target(utilization) 0.56
set target(utilization_tolerance) 0.01
set target(chains) 8
set target(channel_um) 12.0
set target(centre_share) 0.05
# The top's outline is about 3:1.
set target(aspect) 3.0
set target(aspect_tolerance) 0.1
if {$role eq "lane"} {
  set target(top_layer) M6
  set target(supply_layer) M6
} else {
  set target(top_layer) M7
  set target(supply_layer) M9
}

# Flow settings
# The stage scripts take their sizes from the level's setup file, as plain assignments.
set settings_file flow/$level/setup.tcl
set input [open $settings_file]
foreach line [split [read $input] \n] {
  if {[regexp {^set (\w+) (\S+)$} [string trim $line] -> name value]} {
    set setting($name) $value
  }
}
close $input

proc setting {name} {
  if {![info exists ::setting($name)]} {
    fault "settings: $::settings_file sets no $name"
    return ""
  }
  return $::setting($name)
}

proc upper_layer {range} {
  lindex [split $range -] end
}

set value [setting utilisation]
if {$value ne "" && abs($value - $target(utilization)) > 1e-6} {
  fault "settings: utilisation $value, target $target(utilization)"
}
foreach name {signal_layers clock_layers} {
  set value [setting $name]
  if {$value ne "" && [upper_layer $value] ne $target(top_layer)} {
    fault "settings: $name $value, the level routes on M1 to $target(top_layer)"
  }
}
set halo_x [setting row_halo_x]
set halo_y [setting row_halo_y]
if {$halo_x ne "" && $halo_y ne "" && ($halo_x <= 0 || $halo_y <= 0)} {
  fault "settings: no keep-out around macros ($halo_x by $halo_y um)"
}

# Views
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [lsort [glob $kit/fake*.lef]] {
  read_lef $lef
}
if {$role eq "top"} {
  read_lef $::env(LANE_LEF)
}

read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc is_physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

proc is_block {master} {
  $master isBlock
}

proc is_lane {inst} {
  expr {[[$inst getMaster] getName] eq $::lane_name}
}

proc is_scan_flop {master} {
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

proc is_latch {master} {
  regexp {^D[HL]Lx} [$master getName]
}

proc is_repeater {master} {
  regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]
}

# Plain flops counted at the size of their scan twin, so that the figure is
# the same before and after the swap.
proc scan_area {master} {
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix]} {
    set twin [$::db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Sorted lane instances
set lanes {}
foreach inst [$block getInsts] {
  if {[is_lane $inst]} {
    lappend lanes [list [$inst getName] $inst]
  }
}
set lanes [lsort -dictionary -index 0 $lanes]

# Utilization
proc utilization {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} {
      continue
    }
    if {[is_block $master]} {
      set macros [expr {$macros + [um [$master getWidth]] * [um [$master getHeight]]}]
    } else {
      set cells [expr {$cells + [scan_area $master]}]
    }
  }
  set core [$block getCoreArea]
  set area [expr {[um [$core dx]] * [um [$core dy]]}]
  list $cells $macros $area [expr {($cells + $macros) / $area}]
}

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
set figure [format "outline %.1f x %.1f um (%.2f:1)" [um [$die dx]] [um [$die dy]] $aspect]
if {$role ne "top"} {
  puts "     $figure"
} elseif {abs($aspect / $target(aspect) - 1) > $target(aspect_tolerance)} {
  fault [format "%s, target about %.0f:1" $figure $target(aspect)]
} else {
  pass $figure
}

lassign [utilization $block] cells macros area share
set figure [format "%.1f%% (cells %.0f um2, macros and blocks %.0f um2, core %.0f um2)" \
  [expr {100 * $share}] $cells $macros $area]
if {$stage ne "floorplan"} {
  puts "     utilization after $stage $figure"
} elseif {abs($share - $target(utilization)) > $target(utilization_tolerance)} {
  fault "utilization $figure, target [expr {100 * $target(utilization)}]%"
} else {
  pass "utilization $figure"
}

# Keep-outs
# Every macro has a halo (its own, or the rows' distance from the settings),
# and no cell sits in a macro, a halo or a lane.
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_block $master]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {![is_lane $inst]} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    } elseif {$halo_x ne "" && $halo_y ne ""} {
      set x0 [expr {$x0 - round($halo_x * $dbu)}]
      set y0 [expr {$y0 - round($halo_y * $dbu)}]
      set x1 [expr {$x1 + round($halo_x * $dbu)}]
      set y1 [expr {$y1 + round($halo_y * $dbu)}]
    } else {
      fault "macro [$inst getName] has no halo"
    }
  }
  lappend keepouts [list [$inst getName] $x0 $y0 $x1 $y1]
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_block $master] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {[incr intruders] <= 10} {
        fault "[$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
if {$intruders == 0} {
  pass "keep-outs: [llength $keepouts] macros and blocks, no cell inside"
} elseif {$intruders > 10} {
  fault "[expr {$intruders - 10}] more cells in keep-outs"
}

# Pin sides
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

proc side_of {box} {
  set die [$::block getDieArea]
  set distance [dict create \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  set nearest ""
  dict for {side gap} $distance {
    if {$nearest eq "" || $gap < $least} {
      set nearest $side
      set least $gap
    }
  }
  return $nearest
}

# Rules per port: side, and the stretch of that edge (microns) where the pin must lie
proc rule_for {name} {
  global role lanes die target
  set width [um [$die dx]]
  set centre [expr {[um [$die xMin]] + $width / 2}]
  set slack [expr {$target(centre_share) * $width}]
  if {$role eq "lane"} {
    switch -glob -- $name {
      adc_data* - clk_adc { return [list south {}] }
      scan_in* { return [list west {}] }
      scan_out* { return [list east {}] }
      clk_smp { return [list north [list [expr {$centre - $slack}] [expr {$centre + $slack}]]] }
      default { return [list north {}] }
    }
  }
  if {[regexp {^(clk_adc|adc)([0-7])} $name -> kind lane]} {
    set box [[lindex $lanes $lane 1] getBBox]
    return [list south [list [um [$box xMin]] [um [$box xMax]]]]
  }
  switch -- $name {
    clk_smp {
      set west [[lindex $lanes 3 1] getBBox]
      set east [[lindex $lanes 4 1] getBBox]
      return [list south [list [um [$west xMax]] [um [$east xMin]]]]
    }
    rst_smp_n { return [list south [list [expr {$centre - $slack}] [expr {$centre + $slack}]]] }
    default { return [list north {}] }
  }
}

if {$role eq "top" && [llength $lanes] != 8} {
  fault "[llength $lanes] lane instances, expected 8"
}
set misplaced 0
set checked 0
set top_level [[$tech findLayer $target(top_layer)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    fault "port $name has no pin"
    continue
  }
  incr checked
  lassign [rule_for $name] side stretch
  set found [side_of $box]
  set along [expr {$side in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  set along [um $along]
  if {$found ne $side} {
    fault "port $name is on the $found edge, expected $side"
    incr misplaced
  } elseif {$stretch ne "" && ($along < [lindex $stretch 0] || $along > [lindex $stretch 1])} {
    fault [format "port %s at %.2f um, expected within %.2f to %.2f um of the %s edge" \
      $name $along {*}$stretch $side]
    incr misplaced
  }
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $top_level} {
    fault "port $name is on [$layer getName], above $target(top_layer)"
  }
}
if {$misplaced == 0} {
  pass "pin sides: $checked ports"
}

# Macro orientation
# In a lane every macro's pin edge faces a logic strip: the band beyond it lies
# in the core and clear of the other macros.
if {$role eq "lane"} {
  set reach [expr {round(2.0 * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[is_block [$inst getMaster]]} {
      lappend macros $inst
    }
  }
  set turned 0
  foreach inst $macros {
    set sum 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr pins
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$sum / $pins < $centre} {
      set band [list [expr {[$box xMin] - $reach}] [$box xMin]]
      set facing west
    } else {
      set band [list [$box xMax] [expr {[$box xMax] + $reach}]]
      set facing east
    }
    lassign $band band_x0 band_x1
    set blocked [expr {$band_x0 < [$core xMin] || $band_x1 > [$core xMax]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] < $band_x1 && [$other_box xMax] > $band_x0
          && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set blocked 1
      }
    }
    if {$blocked} {
      fault "macro [$inst getName] ([$inst getOrient]) turns its pins away from the logic ($facing edge)"
      incr turned
    }
  }
  if {$turned == 0} {
    pass "macro orientation: [llength $macros] macros face logic"
  }
}

# Channels between lanes
if {$role eq "top" && [llength $lanes] == 8} {
  set widest 0.0
  set previous ""
  set row ""
  foreach item [lsort -integer -index 1 [lmap item $lanes {
      list [lindex $item 1] [[[lindex $item 1] getBBox] xMin]}]] {
    set box [[lindex $item 0] getBBox]
    if {$row eq ""} {
      set row [$box yMin]
    } elseif {[$box yMin] != $row} {
      fault "[[lindex $item 0] getName] is not in the row of the other lanes"
    }
    if {$previous ne ""} {
      set widest [expr {max($widest, [um [expr {[$box xMin] - $previous}]])}]
    }
    set previous [$box xMax]
  }
  if {$widest > $target(channel_um)} {
    fault [format "channel of %.2f um between lanes, limit %.1f um" $widest $target(channel_um)]
  } else {
    pass [format "channels between lanes: widest %.2f um" $widest]
  }
}

# Supply layers
set supply_level [[$tech findLayer $target(supply_layer)] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_level} {
        incr high
      }
    }
  }
}
if {$high > 0} {
  fault "$high supply shapes above $target(supply_layer)"
} else {
  pass "supply grid within $target(supply_layer), signal pins within $target(top_layer)"
}

if {$stage eq "floorplan"} {
  if {$faults > 0} {
    puts "check_floorplan $level $stage: $faults faults"
    exit 1
  }
  puts "check_floorplan $level $stage: all targets met"
  exit 0
}

# Scan chains
# Chains are stitched after the first global placement, so only a placed level has them.
# A chain runs from scan_in[n] to scan_out[n] through SI pins, lockup latches
# and, at the top, the lanes' own chains.
proc loads_of {net} {
  set found {}
  set queue [list $net]
  set seen 0
  while {[llength $queue] > 0 && [incr seen] < 256} {
    set queue [lassign $queue net]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_latch $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[is_lane $inst] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
        lappend found [list lane $inst $index]
      } elseif {[is_repeater $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "" && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return none
    }
    set cell [$driver getInst]
    if {![is_repeater [$cell getMaster]]} {
      return [$cell getName]
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return none
}

array set on_chain {}
set chains 0
set missing_latches 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  incr chains
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domain ""
  set last ""
  set length 0
  set ended ""
  while {$ended eq ""} {
    set loads [loads_of $net]
    if {[llength $loads] != 1} {
      fault "chain $chain: [llength $loads] scan loads after $length elements"
      break
    }
    lassign [lindex $loads 0] kind item index
    switch $kind {
      port {
        set ended $item
      }
      flop {
        if {[info exists on_chain($item)]} {
          fault "chain $chain: [$item getName] is reached twice"
          break
        }
        set on_chain($item) $chain
        # Within one clock root a falling-edge flop may feed a rising-edge one directly,
        # since the rising edge captures half a cycle after the launch. Any other change
        # of root or edge needs a lockup latch.
        set root [clock_domain $item]
        set edge [expr {[string match SDFL* [[$item getMaster] getName]] ? "fall" : "rise"}]
        if {$domain ne "" && ([lindex $domain 0] ne $root
            || ([lindex $domain 1] ne $edge && $edge eq "fall"))} {
          fault "chain $chain: no lockup latch between [$last getName] and [$item getName]"
          incr missing_latches
        }
        set domain [list $root $edge]
        set last $item
        set net [[$item findITerm QN] getNet]
        incr length
      }
      latch {
        set domain ""
        set last $item
        set net [[$item findITerm Q] getNet]
      }
      lane {
        set domain ""
        set last $item
        set net [[$item findITerm "scan_out\[$index\]"] getNet]
        incr length
      }
    }
  }
  if {$ended ne ""} {
    if {$ended ne "scan_out\[$chain\]"} {
      fault "chain $chain ends at $ended"
    } elseif {$last eq "" || ![is_latch [$last getMaster]] && ![is_lane $last]} {
      fault "chain $chain has no lockup latch before $ended"
      incr missing_latches
    } else {
      puts "     chain $chain: $length elements"
    }
  }
}
if {$chains != $target(chains)} {
  fault "$chains scan chains, expected $target(chains)"
}

# A flop whose output reaches a clock pin makes a clock (the clk_half divider)
# and stays off the chains, as do flops with an asynchronous reset.
proc drives_clock {inst} {
  set queue [list [[$inst findITerm QN] getNet]]
  for {set step 0} {$step < [llength $queue] && $step < 64} {incr step} {
    set net [lindex $queue $step]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" || ([is_block [$load getMaster]] && [string match -nocase *clk* $pin])} {
        return 1
      }
      if {[is_block [$load getMaster]] || [$load findITerm CLK] ne "NULL"} {
        continue
      }
      foreach out [$load getITerms] {
        if {[$out isOutputSignal]} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return 0
}

set off 0
set fixed 0
set clock_makers 0
set falling 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[is_scan_flop $master]} {
    if {![info exists on_chain($inst)]} {
      if {[incr off] <= 10} {
        fault "scan flop [$inst getName] is on no chain"
      }
    }
  } elseif {[regexp {^DFF[HL]QN} $name] && [drives_clock $inst]} {
    incr clock_makers
  } elseif {[regexp {^DFFLQN} $name]} {
    # Falling-edge flops stay off the chains, which shift on rising edges only.
    incr falling
  } elseif {[regexp {^DFFHQN} $name]} {
    if {[incr off] <= 10} {
      fault "flop [$inst getName] ($name) was not swapped for a scan flop"
    }
  } elseif {[regexp {^(DFF|ASYNC)} $name]} {
    incr fixed
  }
}
if {$off > 10} {
  fault "[expr {$off - 10}] more flops off the chains"
}
if {$off == 0 && $missing_latches == 0 && $chains == $target(chains)} {
  pass "scan: [array size on_chain] flops on $chains chains with lockup latches;\
    off the chains $fixed flops with an asynchronous reset, $falling falling-edge flops\
    and $clock_makers making a clock"
}

if {$faults > 0} {
  puts "check_floorplan $level $stage: $faults faults"
  exit 1
}
puts "check_floorplan $level $stage: all targets met"
