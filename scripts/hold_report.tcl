# Hold slack and hold cells of one level at one corner and mode, by class of path (ps)

# Settings
# Each can be set from the environment under its upper-case name.
proc setting {name default} {
  set variable [string toupper $name]
  set ::setting($name) [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}
setting hold_slack_min 0
setting listed_below 10
setting worst_listed 20
setting scan_ports {scan_in* scan_out* scan_en}
setting lockup_latches {scan_lockup* D[HL]Lx*}
setting stream_lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
setting stream_capture {u_capture/*}
setting stream_launch clk_smp
setting stream_listed 10
# A trace that grows past this many cells stops, and its hold cell is listed as untraced.
setting trace_cells_max 50000

source scripts/timing_session.tcl
setting lane_master $lane_name
setting top_level $top_name

set lines $session_head
set classes {cross-domain macro scan other}
lappend lines "Each endpoint is counted once, by its worst hold path, in the first of these classes\
  that the path fits: scan, cross-domain, macro, other." \
  "Each hold buffer and delay cell goes to the class of the endpoint with the least hold slack\
  among those that it reaches forward through logic."
set faults 0

proc fault {text} {
  lappend ::lines "FAIL $text"
  incr ::faults
}

proc finish {} {
  set name hold_${::mode}_$::corner
  set verdict [expr {$::faults ? "FAIL" : "PASS"}]
  lappend ::lines "hold report $verdict"
  set out [open $::report_dir/$name.rpt w]
  puts $out [join $::lines \n]
  close $out
  puts [join $::lines \n]

  set items {}
  foreach class $::classes {
    if {[dict exists $::summary $class]} {
      lassign [dict get $::summary $class] checked below worst tns
      lassign [dict get $::taken $class] cells area
      lappend items [format {"%s": {"endpoints": %d, "below": %d, "worst": %s, "tns": %.2f, "hold_cells": %d, "hold_cell_area_um2": %.3f}} \
        $class $checked $below [expr {$checked ? [format %.2f $worst] : "null"}] $tns $cells $area]
    }
  }
  set hold_cells null
  if {[info exists ::hold_cell_total]} {
    set hold_cells [format {{"total": %d, "area_um2": %.3f, "shared": %d, "untimed": %d, "untimed_area_um2": %.3f, "untraced": %d}} \
      $::hold_cell_total $::hold_cell_area [llength $::shared_cells] [lindex [dict get $::taken untimed] 0] \
      [lindex [dict get $::taken untimed] 1] [llength $::untraced_cells]]
  }
  set stream null
  if {[info exists ::stream_summary]} {
    lassign $::stream_summary checked below worst
    set stream [format {{"view": "%s", "capture": "%s", "endpoints": %d, "below": %d, "worst": %s}} \
      "lane timing view" $::setting(stream_capture) $checked $below [expr {$checked ? [format %.2f $worst] : "null"}]]
  }
  set out [open $::report_dir/$name.json w]
  puts $out [format {{"level": "%s", "corner": "%s", "mode": "%s", "database": "%s", "parasitics": "%s", "listed_below": %s, "pass": %s, "classes": {%s}, "hold_cells": %s, "stream": %s}} \
    $::level $::corner $::mode $::database $::spef $::setting(listed_below) [expr {$::faults ? "false" : "true"}] \
    [join $items ", "] $hold_cells $stream]
  close $out
  exit [expr {$::faults ? 1 : 0}]
}

set summary {}
set taken {}
if {!$clock_tree} {
  fault "no clock tree in $database, so hold can't be measured"
  finish
}

# Classes
set block_masters [block_masters]

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A port's instance is the top, whose name is empty.
proc pin_owner {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  get_cells -of_objects $pin
}

proc is_scan_pin {pin} {
  set owner [pin_owner $pin]
  if {$owner eq ""} {
    return [matches [get_full_name $pin] $::setting(scan_ports)]
  }
  set pin_name [get_property $pin lib_pin_name]
  if {[get_property $owner ref_name] in $::block_masters} {
    return [matches $pin_name $::setting(scan_ports)]
  }
  if {$pin_name in {SI SE}} {
    return 1
  }
  expr {[matches [get_full_name $owner] $::setting(lockup_latches)] \
    || [matches [get_property $owner ref_name] $::setting(lockup_latches)]}
}

proc is_block_pin {pin masters} {
  set owner [pin_owner $pin]
  expr {$owner ne "" && [get_property $owner ref_name] in $masters}
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[is_scan_pin $start] || [is_scan_pin $end]} {
    return scan
  }
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
    return cross-domain
  }
  set lanes [list $::setting(lane_master)]
  if {[is_block_pin $start $lanes] || [is_block_pin $end $lanes]} {
    return cross-domain
  }
  if {[is_block_pin $start $::block_masters] || [is_block_pin $end $::block_masters]} {
    return macro
  }
  return other
}

proc clock_name {clock} {
  expr {$clock eq "" ? "-" : [get_name $clock]}
}

# Every endpoint with a hold check, worst path each
set paths [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  fault "no endpoint with a hold check"
  finish
}

set table [open $report_dir/hold_${mode}_$corner.tsv w]
puts $table [join {class slack startpoint endpoint launch capture} \t]
foreach class $classes {
  dict set summary $class {0 0 0.0 0.0}
  set worst_paths($class) {}
}
# An endpoint captured by two clocks comes once a path group, worst first.
set endpoints {}
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  if {[dict exists $endpoints $end]} {
    continue
  }
  set class [path_class $path]
  set slack [get_property $path slack]
  dict set endpoints $end [list $class $slack]
  lassign [dict get $summary $class] checked below worst tns
  incr checked
  if {$checked == 1 || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    set tns [expr {$tns + $slack}]
  }
  set row [list $class [format %.2f $slack] [get_full_name [get_property $path startpoint]] \
    $end [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
  if {$slack < $setting(listed_below)} {
    incr below
    puts $table [join $row \t]
  }
  if {[llength $worst_paths($class)] < $setting(worst_listed)} {
    lappend worst_paths($class) $row
  }
  dict set summary $class [list $checked $below $worst $tns]
}
close $table

# Hold cells by class
# Each hold buffer and delay cell is followed forward through buffers and logic
# to the register, memory and block pins and the output ports that it reaches.
# It goes whole to the class of the endpoint with the least hold slack among
# them, which is the one that repair was most likely serving. A cell that
# reaches only endpoints without a hold check in this mode is untimed.
set endpoint_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set sequential [$master isBlock]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
        set sequential 1
      }
    }
    if {$sequential} {
      dict set endpoint_masters [$master getName] 1
    }
  }
}

# Names as the timer prints them
proc timer_name {name} {
  string map {\\ ""} $name
}

proc reached_endpoints {inst} {
  set found {}
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue]} {
    if {[dict size $seen] > $::setting(trace_cells_max)} {
      return untraced
    }
    set queue [lassign $queue cell]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal]} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set owner [$load getInst]
        if {[dict exists $::endpoint_masters [[$owner getMaster] getName]]} {
          lappend found [timer_name [$owner getName]/[[$load getMTerm] getName]]
        } elseif {![dict exists $seen [$owner getName]]} {
          dict set seen [$owner getName] 1
          lappend queue $owner
        }
      }
      foreach port [$net getBTerms] {
        if {[$port getIoType] in {OUTPUT INOUT}} {
          lappend found [timer_name [$port getName]]
        }
      }
    }
  }
  return $found
}

foreach class [concat $classes untimed] {
  dict set taken $class {0 0.0}
}
set hold_cell_total 0
set hold_cell_area 0.0
set shared_cells {}
set untraced_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_hold_buffer $inst] && ![is_delay_cell $inst]} {
    continue
  }
  set area [master_area [$inst getMaster]]
  incr hold_cell_total
  set hold_cell_area [expr {$hold_cell_area + $area}]
  set reached [reached_endpoints $inst]
  if {$reached eq "untraced"} {
    lappend untraced_cells [$inst getName]
    set reached {}
  }
  set owner untimed
  set least {}
  set served {}
  foreach pin $reached {
    if {![dict exists $endpoints $pin]} {
      continue
    }
    lassign [dict get $endpoints $pin] class slack
    dict set served $class 1
    if {$least eq "" || $slack < $least} {
      set least $slack
      set owner $class
    }
  }
  if {[dict size $served] > 1} {
    lappend shared_cells [$inst getName]
  }
  lassign [dict get $taken $owner] cells cell_area
  dict set taken $owner [list [incr cells] [expr {$cell_area + $area}]]
}

# Lane stream
# At the top the lanes are blocks, so these paths start at the lane's pins and
# take the lane's clock-to-output from its timing view.
set stream {}
if {$mode eq "func"} {
  set stream [stream_path_args $setting(stream_lanes) $setting(stream_capture) $setting(stream_launch)]
}
if {[llength $stream]} {
  set stream_rows {}
  set checked 0
  set below 0
  set worst 0.0
  set stream_ends {}
  foreach path [find_timing_paths -path_delay min {*}$stream -group_path_count 10000000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $stream_ends $end]} {
      continue
    }
    dict set stream_ends $end 1
    set slack [get_property $path slack]
    if {[incr checked] == 1 || $slack < $worst} {
      set worst $slack
    }
    if {$slack < $setting(listed_below)} {
      incr below
    }
    if {[llength $stream_rows] < $setting(stream_listed)} {
      lappend stream_rows [format "%8.2f  %s -> %s" $slack [get_full_name [get_property $path startpoint]] $end]
    }
  }
  set stream_summary [list $checked $below $worst]
}

# Summary
lappend lines "" [format "%-13s %9s %9s %9s %10s %10s %10s" class endpoints "below $setting(listed_below)" worst tns \
  "hold cells" "area um2"]
foreach class $classes {
  lassign [dict get $summary $class] checked below worst tns
  lassign [dict get $taken $class] cells area
  if {$checked} {
    lappend lines [format "%-13s %9d %9d %9.1f %10.1f %10d %10.2f" $class $checked $below $worst $tns $cells $area]
  } else {
    lappend lines [format "%-13s %9d %9d %9s %10.1f %10d %10.2f" $class 0 0 - 0.0 $cells $area]
  }
}
lassign [dict get $taken untimed] cells area
lappend lines [format "%-13s %9s %9s %9s %10s %10d %10.2f" untimed - - - - $cells $area]
lappend lines "" [format "hold cells %d, %.2f um2, %d serving more than one class, %d untraced" \
  $hold_cell_total $hold_cell_area [llength $shared_cells] [llength $untraced_cells]]

if {[info exists stream_summary]} {
  lassign $stream_summary checked below worst
  lappend lines "" "lane stream into $setting(stream_capture) (lane timing view): $checked endpoints,\
    $below below $setting(listed_below) ps, worst [expr {$checked ? [format %.2f $worst] : "-"}]"
  foreach row $stream_rows {
    lappend lines $row
  }
}

foreach class $classes {
  if {![llength $worst_paths($class)]} {
    continue
  }
  lappend lines "" "worst $class endpoints" [format "%8s  %-9s %-9s %s" slack launch capture "startpoint -> endpoint"]
  foreach row $worst_paths($class) {
    lassign $row class slack start end launch capture
    lappend lines [format "%8s  %-9s %-9s %s -> %s" $slack $launch $capture $start $end]
  }
}
lappend lines "" "endpoints below $setting(listed_below) ps: hold_${mode}_$corner.tsv"

if {[llength $untraced_cells]} {
  fault "[llength $untraced_cells] hold cells reach more than $setting(trace_cells_max) cells\
    and could not be attributed, first [lindex $untraced_cells 0]"
}
if {$level eq $setting(top_level) && $mode eq "func"
    && (![info exists stream_summary] || [lindex $stream_summary 0] == 0)} {
  fault "no lane stream path into $setting(stream_capture)"
}
foreach class $classes {
  lassign [dict get $summary $class] checked below worst tns
  if {$checked && $worst < $setting(hold_slack_min)} {
    fault [format "%s hold slack %.1f, at least %s wanted (%.1f ps total)" $class $worst \
      $setting(hold_slack_min) $tns]
  }
}
finish
