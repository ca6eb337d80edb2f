# Top clock tree of H8 release 1.1: H8's, where a leaf buffer that drives the clock pins
# of two neighbouring lanes and nothing else is stepped down as a lane's own leaf is.
# With the mended lanes the tree put lanes 2 and 3, and lanes 4 and 5, on one leaf each,
# 11 and 6 ps ahead of the latest lane pin, which release 1.0's script refuses.

source flow/h8/release_stage.tcl

# A leaf whose loads are lane clock pins alone
proc lane_pins_only {net} {
  global lane_master
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] ne $lane_master
        || [[$iterm getMTerm] getName] ni {clk_smp scan_clk}} {
      return 0
    }
  }
  return 1
}

set script flow/acq_top/cts.tcl
set file [open $script]
set text [read $file]
close $file
set check {[llength [$net getITerms]] != 3}
if {[regexp -all -- [string map {[ \\[ ] \\] $ \\$} $check] $text] != 1} {
  error "h8 top cts: $script does not hold the leaf check once"
}
set text [string map [list $check {![lane_pins_only $net]}] $text]
puts "h8 top cts: $script with a leaf of lane pins alone taken as a lane's own"
release_stage_log $script $text {acq_top acq_top_h8}
uplevel #0 [string map {acq_top acq_top_h8} $text]
