# Share of SLVT cells in the standard cells of one level

# Settings
# Each can be set from the environment under its upper-case name.
proc setting {name default} {
  set variable [string toupper $name]
  set ::setting($name) [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}
setting slvt_share_max 32.0
setting slvt_cells *_ASAP7_75t_SL

source scripts/report_common.tcl

set level [require_env LEVEL]
set database [require_file [require_env ODB] database]
set report_dir [require_env REPORT_DIR]
file mkdir $report_dir
read_db $database

# Counts and areas by threshold flavour
# Taps, fillers, decaps and blocks are no standard cells of the count.
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set slvt 0
set slvt_area 0.0
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [string match ENDCAP* [$master getType]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  regexp {_([A-Z]+)$} [$master getName] -> flavour
  dict incr flavours $flavour
  if {[string match $setting(slvt_cells) [$master getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  }
}

set lines [list "level $level" "database $database"]
set faults 0
if {$cells == 0} {
  lappend lines "FAIL no standard cell in $database"
  incr faults
  set share 0.0
  set area_share 0.0
} else {
  set share [expr {100.0 * $slvt / $cells}]
  set area_share [expr {100 * $slvt_area / $cell_area}]
  lappend lines [format "standard cells %d, %.1f um2" $cells $cell_area]
  dict for {flavour count} $flavours {
    lappend lines [format "  %-4s %6d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
  }
  lappend lines [format "SLVT %d cells (%.2f%%), %.1f um2 (%.2f%% of the area)" $slvt $share $slvt_area $area_share]
  if {$share <= $setting(slvt_share_max)} {
    lappend lines [format "ok   SLVT share %.2f%% of cells, at most %s%%" $share $setting(slvt_share_max)]
  } else {
    lappend lines [format "FAIL SLVT share %.2f%% of cells, at most %s%%" $share $setting(slvt_share_max)]
    incr faults
  }
}

set verdict [expr {$faults ? "FAIL" : "PASS"}]
lappend lines "SLVT share $verdict"
set out [open $report_dir/vt_share.rpt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
set out [open $report_dir/vt_share.json w]
puts $out [format {{"level": "%s", "database": "%s", "cells": %d, "slvt_cells": %d, "slvt_share_pct": %.3f, "slvt_area_share_pct": %.3f, "limit_pct": %s, "pass": %s}} \
  $level $database $cells $slvt $share $area_share $setting(slvt_share_max) [expr {$faults ? "false" : "true"}]]
close $out
exit [expr {$faults ? 1 : 0}]
