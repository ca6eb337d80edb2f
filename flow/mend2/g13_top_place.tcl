# G13 release 1.2 top place: G13's place script, with the top's part of each
# chain begun near the pin where the chain leaves lane 7

source flow/mend2/scan_entry.tcl

# G13's script as it is, up to its last line, which runs release 1.0's
# script; that line runs here with the stitch of flow/mend2 in its place.
set g13_place flow/acq_top_g13/place.tcl
set g13_call "release_stage flow/acq_top/place.tcl {acq_top acq_top_g13}"
set file [open $g13_place]
set text [read $file]
close $file
if {[string first $g13_call $text] < 0} {
  error "place: $g13_place does not end in $g13_call"
}
uplevel #0 [string map [list $g13_call ""] $text]

# The scan outputs are timed against clk_smp. A chain that ends on clk_half
# flops would otherwise end in a latch behind the clk_half gate, some 30 ps
# later than clk_smp's latches, in a path of half a period (-15 ps at SS in
# the first build of G13 release 1.2).
set scan_out_clock u_clocks/u_smp_mux/u_mux/Y

release_stage flow/acq_top/place.tcl {acq_top acq_top_g13 scan_stitch scan_stitch_entry}
