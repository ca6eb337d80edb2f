# Stand-alone constraints of one level and mode for the hand-off
#   LEVEL, ODB, SPEF, SDC, MACROS, LANE_ABSTRACT (top only), WRITTEN, STANDALONE

source scripts/report_common.tcl
source flow/lib/kit.tcl

set level [require_env LEVEL]
set database [require_file [require_env ODB] database]
set sdc [require_file [require_env SDC] constraints]
set written [require_env WRITTEN]
set macros [env_or MACROS ""]
# A grade of its own names its levels in LANE and TOP.
set lane_name [env_or LANE acq_lane]
set top_name [env_or TOP acq_top]

# Views at every corner, so that the reference pins suit them all
set corners {SS TT FF}
set block_views {}
if {$level eq $top_name} {
  set lane_abstract [require_env LANE_ABSTRACT]
  require_file $lane_abstract/$lane_name.lef "lane abstract"
  foreach corner $corners {
    require_file $lane_abstract/${lane_name}_$corner.lib "lane timing view"
  }
  set block_views [list $lane_abstract/$lane_name.lef $lane_abstract/${lane_name}_%s.lib]
}
read_kit $corners $macros $block_views
read_db $database
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef [require_file $::env(SPEF) parasitics]
}

set file [open $sdc]
set text [read $file]
close $file
set helpers [regexp {(?n)^\s*source\s} $text]

# The port budgets count from the routed tree's mean arrival.
if {$helpers} {
  set ::clock_tree_built 1
}
read_sdc $sdc
write_sdc $written
if {!$helpers} {
  puts "handoff sdc: $sdc written back as $written"
  exit 0
}

# Expand the helper calls
# Each clock's reference pin is named once, ahead of the port delays.
set standalone [require_env STANDALONE]
set references {}
foreach call [lsort -unique [regexp -all -inline {at_mean_arrival\s+[^\]\s]+} $text]] {
  set clock [lindex $call 1]
  set words [at_mean_arrival $clock]
  set expansion [list -clock $clock]
  if {[lindex $words 2] eq "-reference_pin"} {
    set pin [get_full_name [lindex $words 3]]
    lappend references "set ${clock}_reference \[get_pins {$pin}\]"
    append expansion " -reference_pin \$${clock}_reference"
    puts "handoff sdc: $clock port delays count from $pin"
  } else {
    puts "handoff sdc: $clock has no tree, so its port delays count from the ideal edge"
  }
  set text [string map [list "\{*\}\[at_mean_arrival $clock\]" $expansion] $text]
}

set replacement [join [list \
  "# Routed clock trees" \
  "# Each port delay counts from the register clock pin that is nearest its clock's mean" \
  "# arrival in the routed layout, with SS, TT and FF weighed alike." \
  "set_propagated_clock \[all_clocks\]" {*}$references] \n]
set sourced [regexp -all -inline -indices {(?n)^\s*source\s+\S*sdc\.tcl\s*$} $text]
if {[llength $sourced] != 1} {
  error "handoff sdc: $sdc does not source the helpers exactly once"
}
set text [string replace $text {*}[lindex $sourced 0] $replacement]
foreach word {/opt/signoff sdc.tcl at_mean_arrival mean_clock_arrival clock_arrival} {
  if {[string first $word $text] >= 0} {
    error "handoff sdc: $word is left in the stand-alone constraints of $sdc"
  }
}
if {[regexp {(?n)^\s*source\s} $text]} {
  error "handoff sdc: the stand-alone constraints of $sdc still source a file"
}

# A grade that keeps the release's ports and clocks reads the release's
# constraints, whose comments name the release's level.
set stem [file rootname [file tail $sdc]]
if {![string match ${level}_* $stem]} {
  set text "# $level, with the constraints of [regsub {_[^_]+$} $stem {}], whose ports and clocks it keeps\n$text"
}

file mkdir [file dirname $standalone]
set file [open $standalone w]
puts -nonewline $file $text
close $file
puts "handoff sdc: $standalone"
