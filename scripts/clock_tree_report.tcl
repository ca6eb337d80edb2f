# Clock insertion delay, skew and leads of one level at one corner (ps)

# Targets
# Each can be set from the environment under its upper-case name.
proc target {name default} {
  set variable [string toupper $name]
  set ::target($name) [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}
target lane_insertion_max 300
target lane_skew_max 80
target macro_lead_min 40
target macro_lead_max 60
target lane_pin_insertion_max 280
target lane_pin_spread_max 15
target smp_insertion_max 595
target half_insertion_max 714
target top_skew_max 100
target capture_lead_min 20
target capture_lead_max 60
# The leads are built for the slow corner and shrink with the cell delays.
target lead_corner SS

source scripts/timing_session.tcl

set lines $session_head
set checks {}
set faults 0

proc check {name value limit pass} {
  lappend ::checks [list $name $value $limit $pass]
  if {$pass} {
    lappend ::lines [format "ok   %-36s %8.1f  (%s)" $name $value $limit]
  } else {
    lappend ::lines [format "FAIL %-36s %8.1f  (%s)" $name $value $limit]
    incr ::faults
  }
}

proc fault {text} {
  lappend ::lines "FAIL $text"
  incr ::faults
}

proc note {text} {
  lappend ::lines "     $text"
}

proc finish {} {
  set name clock_tree_$::corner
  set verdict [expr {$::faults ? "FAIL" : "PASS"}]
  lappend ::lines "clock tree report $verdict"
  set out [open $::report_dir/$name.rpt w]
  puts $out [join $::lines \n]
  close $out
  puts [join $::lines \n]

  set items {}
  foreach item $::checks {
    lassign $item check value limit pass
    lappend items [format {{"check": "%s", "value": %.2f, "limit": "%s", "pass": %s}} \
      $check $value $limit [expr {$pass ? "true" : "false"}]]
  }
  set numbers {}
  dict for {key value} $::figures {
    lappend numbers [format {"%s": %.2f} $key $value]
  }
  set out [open $::report_dir/$name.json w]
  puts $out [format {{"level": "%s", "corner": "%s", "database": "%s", "pass": %s, "figures": {%s}, "checks": [%s]}} \
    $::level $::corner $::database [expr {$::faults ? "false" : "true"}] [join $numbers ", "] [join $items ", "]]
  close $out
  exit [expr {$::faults ? 1 : 0}]
}

set figures {}
if {!$clock_tree} {
  fault "no clock tree in $database, so insertion and skew can't be measured"
  finish
}

# Clock arrival at every sink
# Latency is the rising transition at the pin less its source edge, midway
# between early and late for skew and leads, and late for insertion.
proc pin_latencies {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock edge early late]} {
      continue
    }
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
    dict set found $clock [list [expr {($early + $late) / 2 - $edge_time}] [expr {$late - $edge_time}]]
  }
  return $found
}

set block_masters [block_masters]

set register_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst ref_name] in $block_masters} {
    continue
  }
  # Clock gates and dividers start clocks of their own and are no leaves.
  set makes_clock 0
  foreach out [get_pins -of_objects $inst -filter "direction == output"] {
    if {[get_property $out is_clock]} {
      set makes_clock 1
    }
  }
  if {!$makes_clock} {
    lappend register_pins $pin
  }
}

# A memory's write clock has no clock-to-output arc, so the pins of blocks
# are found by the clock that they carry.
set lane_pins {}
set macro_pins {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] ni $block_masters} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    if {[get_property $inst ref_name] eq $lane_name} {
      lappend lane_pins $pin
    } else {
      lappend macro_pins $pin
    }
  }
}

# {clock {pin {mid late}}} of the register leaves
set leaves {}
foreach pin $register_pins {
  dict for {clock times} [pin_latencies $pin] {
    dict set leaves $clock [get_full_name $pin] $times
  }
}

proc mids {pins} {
  lmap {pin times} $pins { lindex $times 0 }
}

proc lates {pins} {
  lmap {pin times} $pins { lindex $times 1 }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc min {values} {
  tcl::mathfunc::min {*}$values
}

proc max {values} {
  tcl::mathfunc::max {*}$values
}

# Per clock summary
lappend lines "" [format "%-10s %6s %9s %9s %9s %9s %7s" clock leaves "late min" "late max" \
  "mid mean" "mid span" "latest leaf"]
dict for {clock pins} $leaves {
  set late_max [max [lates $pins]]
  set worst ""
  dict for {pin times} $pins {
    if {[lindex $times 1] == $late_max} {
      set worst $pin
    }
  }
  lappend lines [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f  %s" $clock [dict size $pins] [min [lates $pins]] \
    $late_max [mean [mids $pins]] [expr {[max [mids $pins]] - [min [mids $pins]]}] $worst]
  dict set figures ${clock}_leaves [dict size $pins]
  dict set figures ${clock}_insertion_max $late_max
  dict set figures ${clock}_leaf_mid_min [min [mids $pins]]
  dict set figures ${clock}_leaf_mid_max [max [mids $pins]]
  dict set figures ${clock}_leaf_mid_mean [mean [mids $pins]]
}
lappend lines ""

switch $role {
  lane {
    if {![dict exists $leaves clk_smp]} {
      fault "no register of clk_smp found"
      finish
    }
    set smp [dict get $leaves clk_smp]
    set smp_mean [mean [mids $smp]]
    check "clk_smp insertion, latest leaf" [max [lates $smp]] "at most $target(lane_insertion_max)" \
      [expr {[max [lates $smp]] <= $target(lane_insertion_max)}]

    # Skew counts the memories' clock pins, which are built ahead of the leaves.
    dict for {clock pins} $leaves {
      set times [mids $pins]
      foreach pin $macro_pins {
        set latencies [pin_latencies $pin]
        if {[dict exists $latencies $clock]} {
          lappend times [lindex [dict get $latencies $clock] 0]
        }
      }
      check "$clock skew, leaves and memories" [expr {[max $times] - [min $times]}] \
        "at most $target(lane_skew_max)" [expr {[max $times] - [min $times] <= $target(lane_skew_max)}]
    }

    # Memory leads
    set leads {}
    foreach pin $macro_pins {
      set latencies [pin_latencies $pin]
      if {![dict exists $latencies clk_smp]} {
        fault "[get_full_name $pin] has no clk_smp arrival"
        continue
      }
      set lead [expr {$smp_mean - [lindex [dict get $latencies clk_smp] 0]}]
      lappend leads $lead
      note [format "memory clock pin %-44s ahead of the mean leaf %6.1f" [get_full_name $pin] $lead]
    }
    if {![llength $leads]} {
      fault "no memory clock pin found"
    } else {
      dict set figures macro_lead_min [min $leads]
      dict set figures macro_lead_max [max $leads]
      set window "$target(macro_lead_min) to $target(macro_lead_max)"
      if {$corner eq $target(lead_corner)} {
        check "memory lead, least" [min $leads] "at least $target(macro_lead_min)" \
          [expr {[min $leads] >= $target(macro_lead_min)}]
        check "memory lead, most" [max $leads] "at most $target(macro_lead_max)" \
          [expr {[max $leads] <= $target(macro_lead_max)}]
      } else {
        note [format "memory lead %.1f to %.1f, built for %s at %s" [min $leads] [max $leads] $window \
          $target(lead_corner)]
      }
    }

    # Stream and tracking launch registers, which the top needs for its capture lead
    set launch {}
    set launch_pins {}
    foreach pin [get_fanin -to [get_ports {str_* trk_*}] -startpoints_only] {
      set name [get_full_name $pin]
      if {[dict exists $smp $name]} {
        lappend launch [lindex [dict get $smp $name] 0]
        lappend launch_pins $pin
      }
    }
    if {![llength $launch]} {
      fault "no clk_smp register launches str_* or trk_*"
      finish
    } else {
      dict set figures launch_mid_min [min $launch]
      dict set figures launch_mid_max [max $launch]
      dict set figures launch_mid_mean [mean $launch]
      note [format "stream launch registers %d, %.1f to %.1f, mean %.1f" [llength $launch] \
        [min $launch] [max $launch] [mean $launch]]
    }

    # Latencies from the clock pin, for the top
    # The port's driving cell stands in for the top's branch, which the top's own
    # arrival at the lane pin already counts. Its delay shows only in a path's
    # clock section, so it is read from the path of one launch register.
    set drive {}
    foreach side {max min} {
      with_output_to_variable text [list report_checks -path_delay $side -from [lindex $launch_pins 0] \
        -format full_clock_expanded -digits 3]
      if {[regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+ [\^v] clk_smp \(in\)} $text -> delay]} {
        dict set drive $side $delay
      }
    }
    if {[dict size $drive] != 2} {
      fault "no driving cell delay found at the clk_smp port"
    } else {
      set drive_late [dict get $drive max]
      set drive_mid [expr {([dict get $drive max] + [dict get $drive min]) / 2}]
      note [format "driving cell at the clk_smp port %.1f late, %.1f mid" $drive_late $drive_mid]
      dict set figures pin_insertion_max [expr {[max [lates $smp]] - $drive_late}]
      dict set figures pin_leaf_mid_min [expr {[min [mids $smp]] - $drive_mid}]
      dict set figures pin_leaf_mid_max [expr {[max [mids $smp]] - $drive_mid}]
      dict set figures pin_launch_mid_mean [expr {[mean $launch] - $drive_mid}]
    }
  }

  top {
    foreach clock {clk_smp clk_half} {
      if {![dict exists $leaves $clock]} {
        fault "no register of $clock found"
        finish
      }
    }
    set smp [dict get $leaves clk_smp]
    set half [dict get $leaves clk_half]

    # Lane clock pins
    set branches {}
    foreach pin $lane_pins {
      set name [get_full_name $pin]
      if {[file tail $name] ne "clk_smp"} {
        continue
      }
      set latencies [pin_latencies $pin]
      if {![dict exists $latencies clk_smp]} {
        fault "$name has no clk_smp arrival"
        continue
      }
      dict set branches [file dirname $name] [dict get $latencies clk_smp]
      note [format "lane clock pin %-16s late %6.1f  mid %6.1f" $name {*}[lreverse [dict get $latencies clk_smp]]]
    }
    if {[dict size $branches] != 8} {
      fault "[dict size $branches] lane clk_smp pins found, not 8"
      finish
    }
    set branch_mids [lmap {lane times} $branches { lindex $times 0 }]
    set branch_lates [lmap {lane times} $branches { lindex $times 1 }]
    dict set figures lane_pin_late_max [max $branch_lates]
    dict set figures lane_pin_mid_spread [expr {[max $branch_mids] - [min $branch_mids]}]
    check "clk_smp to the latest lane pin" [max $branch_lates] "at most $target(lane_pin_insertion_max)" \
      [expr {[max $branch_lates] <= $target(lane_pin_insertion_max)}]
    check "spread of the lane clock pins" [expr {[max $branch_mids] - [min $branch_mids]}] \
      "at most $target(lane_pin_spread_max)" \
      [expr {[max $branch_mids] - [min $branch_mids] <= $target(lane_pin_spread_max)}]

    # Own leaves
    check "clk_smp insertion, top leaves" [max [lates $smp]] "at most $target(smp_insertion_max)" \
      [expr {[max [lates $smp]] <= $target(smp_insertion_max)}]
    check "clk_half insertion, top leaves" [max [lates $half]] "at most $target(half_insertion_max)" \
      [expr {[max [lates $half]] <= $target(half_insertion_max)}]
    dict for {clock pins} $leaves {
      if {$clock ni {clk_smp clk_half}} {
        check "$clock skew, top leaves" [expr {[max [mids $pins]] - [min [mids $pins]]}] \
          "at most $target(top_skew_max)" \
          [expr {[max [mids $pins]] - [min [mids $pins]] <= $target(top_skew_max)}]
      }
    }

    # The lane's own latencies, from its report at this corner or as numbers
    set lane_report [env_or LANE_REPORT ""]
    set lane_json ""
    if {$lane_report ne "" && [file exists $lane_report]} {
      set handle [open $lane_report]
      set lane_json [read $handle]
      close $handle
      if {![regexp "\"corner\": \"$corner\"" $lane_json]} {
        fault "$lane_report is not of corner $corner"
        finish
      }
    }
    foreach {name key} {LANE_INSERTION pin_insertion_max LANE_LEAF_MIN pin_leaf_mid_min
        LANE_LEAF_MAX pin_leaf_mid_max LANE_LAUNCH pin_launch_mid_mean} {
      set value [env_or $name ""]
      if {$value eq "" && ![regexp "\"$key\": (\[-0-9.\]+)" $lane_json -> value]} {
        fault "the lane's $key is unknown: set $name or LANE_REPORT to the lane's clock_tree_$corner.json"
        finish
      }
      set lane_figure($name) $value
    }
    note [format "lane from its clock pin: insertion %.1f, leaves %.1f to %.1f, stream launch %.1f" \
      $lane_figure(LANE_INSERTION) $lane_figure(LANE_LEAF_MIN) $lane_figure(LANE_LEAF_MAX) $lane_figure(LANE_LAUNCH)]

    set total [expr {[max $branch_lates] + $lane_figure(LANE_INSERTION)}]
    dict set figures smp_insertion_through_lanes $total
    check "clk_smp insertion, lane leaves" $total "at most $target(smp_insertion_max)" \
      [expr {$total <= $target(smp_insertion_max)}]

    # Skew across the hierarchy, clk_smp and clk_half together
    set times [concat [mids $smp] [mids $half]]
    foreach time $branch_mids {
      lappend times [expr {$time + $lane_figure(LANE_LEAF_MIN)}] [expr {$time + $lane_figure(LANE_LEAF_MAX)}]
    }
    dict set figures hierarchy_skew [expr {[max $times] - [min $times]}]
    check "skew across the hierarchy" [expr {[max $times] - [min $times]}] "at most $target(top_skew_max)" \
      [expr {[max $times] - [min $times] <= $target(top_skew_max)}]

    # Capture lead: clk_half at the capture flops ahead of clk_smp at the lane's launch flops
    set capture_pattern [env_or CAPTURE_PATTERN u_capture/*]
    set leads {}
    dict for {lane_name times} $branches {
      set launch [expr {[lindex $times 0] + $lane_figure(LANE_LAUNCH)}]
      set lane_leads {}
      foreach data [get_fanout -from [get_pins [list $lane_name/str_* $lane_name/trk_*]] -endpoints_only] {
        set inst [get_cells -of_objects $data]
        if {![string match $capture_pattern [get_full_name $inst]]} {
          continue
        }
        foreach pin [get_pins -of_objects $inst] {
          set name [get_full_name $pin]
          if {[dict exists $half $name]} {
            lappend lane_leads [expr {$launch - [lindex [dict get $half $name] 0]}]
          }
        }
      }
      if {![llength $lane_leads]} {
        fault "no clk_half capture flop of $lane_name matches $capture_pattern"
        continue
      }
      note [format "%-8s capture flops %4d, clk_half ahead of the launch %6.1f to %6.1f" $lane_name \
        [llength $lane_leads] [min $lane_leads] [max $lane_leads]]
      lappend leads {*}$lane_leads
    }
    if {[llength $leads]} {
      dict set figures capture_lead_min [min $leads]
      dict set figures capture_lead_max [max $leads]
      if {$corner eq $target(lead_corner)} {
        check "capture lead, least" [min $leads] "at least $target(capture_lead_min)" \
          [expr {[min $leads] >= $target(capture_lead_min)}]
        check "capture lead, most" [max $leads] "at most $target(capture_lead_max)" \
          [expr {[max $leads] <= $target(capture_lead_max)}]
      } else {
        note [format "capture lead %.1f to %.1f, built for %s to %s at %s" [min $leads] [max $leads] \
          $target(capture_lead_min) $target(capture_lead_max) $target(lead_corner)]
      }
    }

    # Memories
    foreach pin $macro_pins {
      dict for {clock times} [pin_latencies $pin] {
        if {[dict exists $leaves $clock]} {
          note [format "memory clock pin %-44s %-8s ahead of the mean leaf %6.1f" [get_full_name $pin] $clock \
            [expr {[mean [mids [dict get $leaves $clock]]] - [lindex $times 0]}]]
        }
      }
    }
  }
}

finish
