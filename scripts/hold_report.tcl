# Hold slack of one level at one corner and mode, by class of path (ps)

# Settings
# Each can be set from the environment under its upper-case name.
proc setting {name default} {
  set variable [string toupper $name]
  set ::setting($name) [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}
setting hold_slack_min 0
setting listed_below 10
setting worst_listed 20
setting lane_master acq_lane
setting scan_ports {scan_in* scan_out* scan_en}
setting lockup_latches {scan_lockup* D[HL]Lx*}

source scripts/timing_session.tcl

set lines $session_head
set classes {cross-domain macro scan other}
lappend lines "Each endpoint is counted once, by its worst hold path, in the first of these classes\
  that the path fits: scan, cross-domain, macro, other."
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
      lappend items [format {"%s": {"endpoints": %d, "below": %d, "worst": %s, "tns": %.2f}} \
        $class $checked $below [expr {$checked ? [format %.2f $worst] : "null"}] $tns]
    }
  }
  set out [open $::report_dir/$name.json w]
  puts $out [format {{"level": "%s", "corner": "%s", "mode": "%s", "database": "%s", "listed_below": %s, "pass": %s, "classes": {%s}}} \
    $::level $::corner $::mode $::database $::setting(listed_below) [expr {$::faults ? "false" : "true"}] \
    [join $items ", "]]
  close $out
  exit [expr {$::faults ? 1 : 0}]
}

set summary {}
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
foreach path $paths {
  set class [path_class $path]
  set slack [get_property $path slack]
  lassign [dict get $summary $class] checked below worst tns
  incr checked
  if {$checked == 1 || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    set tns [expr {$tns + $slack}]
  }
  set row [list $class [format %.2f $slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [clock_name [get_property $path startpoint_clock]] \
    [clock_name [get_property $path endpoint_clock]]]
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

# Summary
lappend lines "" [format "%-13s %9s %9s %9s %10s" class endpoints "below $setting(listed_below)" worst tns]
foreach class $classes {
  lassign [dict get $summary $class] checked below worst tns
  if {$checked} {
    lappend lines [format "%-13s %9d %9d %9.1f %10.1f" $class $checked $below $worst $tns]
  } else {
    lappend lines [format "%-13s %9d %9d %9s %10.1f" $class 0 0 - 0.0]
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

foreach class $classes {
  lassign [dict get $summary $class] checked below worst tns
  if {$checked && $worst < $setting(hold_slack_min)} {
    fault [format "%s hold slack %.1f, at least %s wanted (%.1f ps total)" $class $worst \
      $setting(hold_slack_min) $tns]
  }
}
finish
