# G13: timing of a routed level in one mode at one corner, as the sign-off
# reads it, so that the hold round is seen to leave both modes met

set corner $::env(CORNER)
foreach name {LEVEL_SETUP CHECK_DB CHECK_SPEF SDC MODE LABEL} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
source $::env(LEVEL_SETUP)

# Parasitics ahead of the constraints, so that the port delays count from the
# routed tree
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set line "check: $::env(LABEL) $::env(MODE) $corner"
set missed 0
foreach {side kind} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  set slack [get_property $path slack]
  append line [format " %s %.1f ps (%s)" $kind $slack [get_full_name [get_property $path endpoint]]]
  if {$slack < 0 && $kind eq "hold"} {
    incr missed
  }
}
puts $line
report_checks -path_delay min -group_path_count 10 -format end \
  > $build_dir/reports/5_hold_check_$::env(LABEL)_$::env(MODE)_$corner.rpt
# Every timed endpoint's worst hold slack, for the hold report's comparison of
# this reading with the sign-off's, endpoint by endpoint (the margin's basis)
set file [open $build_dir/reports/5_hold_check_$::env(LABEL)_$::env(MODE)_${corner}_endpoints.tsv w]
puts $file "endpoint\tstartpoint\thold_ps"
set written 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  puts $file [format "%s\t%s\t%.3f" [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] $slack]
  incr written
}
close $file
if {!$written} {
  error "check: $::env(LABEL) $::env(MODE) $corner: no hold path to write"
}
puts "check: $::env(LABEL) $::env(MODE) $corner: $written endpoints written"
# Before the round a miss is what the round is for, and setup is the
# sign-off's to judge.
if {$missed && $::env(LABEL) ne "before"} {
  error "check: $::env(LABEL) $::env(MODE) $corner missed hold"
}
