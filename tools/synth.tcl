# Synthesis of one level at the slow corner (gatesyn script)

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "synth.tcl: $name is not set"
    exit 2
  }
  return $::env($name)
}

set block [need BLOCK]
set out_dir [need SYNTH_DIR]
set sdc [need SDC]
set rtl_files [need RTL_FILES]
set lib_dir [need FLOW_HOME]/platforms/asap7/lib/NLDM
set vt_list [expr {[info exists env(SYNTH_VT)] ? $env(SYNTH_VT) : "LVT RVT SLVT"}]
set macro_libs [expr {[info exists env(MACRO_LIBS)] ? $env(MACRO_LIBS) : ""}]
set blackboxes [expr {[info exists env(BLACKBOXES)] ? $env(BLACKBOXES) : ""}]
set resets [expr {[info exists env(RESETS)] ? $env(RESETS) : ""}]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
set hierarchy [expr {[info exists env(SYNTH_HIERARCHY)] ? $env(SYNTH_HIERARCHY) : "keep"}]
file mkdir $out_dir

set_thread_count $threads

# Libraries
# The first Vt gives the units and every register: the other Vts bring no sequential library.
set first_vt [lindex $vt_list 0]
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${first_vt}_SS_nldm_*.lib]
foreach vt $vt_list {
  foreach family {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# The RTL's clock gate is the RVT cell, the one with a simulation model. Its library
# comes in for that instance alone, so every register still maps to the first Vt.
if {$first_vt ne "RVT"} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
  set_dont_use {DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R}
}

# DFFHQx4 and DFFLQx4 have no scan twin, so every register maps to DFFHQN or DFFLQN,
# which the layout swaps for SDFH or SDFL.
# Scan flops and clock gates come only from the RTL's own instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# Sources
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $block $rtl_files

if {$resets ne ""} {
  set_reset_inputs $resets
}

# Registers must pair by name with the RTL for the sign-off's rtl check, so none is dropped,
# joined or inverted, even where it is constant or equal to another from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# Kept modules hold the instance paths (u_clocks/u_half_gate/u_icg/GCLK) that the constraints name.
# SYNTH_HIERARCHY=in_place or flat gives the other builds of the comparison in tools/README.rst.
switch $hierarchy {
  keep { set_keep_hierarchy -all -across }
  in_place { set_keep_hierarchy -all -in_place }
  flat {}
}
set_flatten_separator /

# The constraints source the sign-off's helper procs from their own folder.
if {[info exists env(SDC_DIR)] && $env(SDC_DIR) ne ""} {
  read_sdc -read_dir $env(SDC_DIR) $sdc
} else {
  read_sdc $sdc
}

# Synthesis times data 10% late, 5% over the constraints' own derate, to leave room for
# the wires and repairs of the layout. On the lane this cost under 0.1% of area.
set_timing_derate -late 1.10

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$block.v

# Reports
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_self_check > $out_dir/self_check.rpt

# Cell count by Vt, registers and buffers
set total 0
set vt_count [dict create L 0 R 0 SL 0]
set registers 0
set latches 0
set buffers 0
set inverters 0
set others 0
set input [open $out_dir/cell_usage.rpt]
foreach line [split [read $input] \n] {
  if {[llength $line] != 3 || ![string is integer -strict [lindex $line 0]]
      || ![string is double -strict [lindex $line 1]]} {
    continue
  }
  set count [lindex $line 0]
  set cell [lindex $line 2]
  if {$cell eq "cells"} {
    continue
  }
  if {![regexp {^(\w+?)_ASAP7_75t_(L|R|SL)$} $cell -> base vt]} {
    incr others $count
    continue
  }
  incr total $count
  dict incr vt_count $vt $count
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $base]} {
    incr registers $count
  } elseif {[regexp {^(DHL|DLL)} $base]} {
    incr latches $count
  } elseif {[regexp {^(BUF|HB)} $base]} {
    incr buffers $count
  } elseif {[regexp {^INV} $base]} {
    incr inverters $count
  }
}
close $input

set report [open $out_dir/cells.rpt w]
puts $report "block          $block"
puts $report "cells          $total"
foreach {vt name} {L LVT R RVT SL SLVT} {
  set share [expr {$total ? 100.0 * [dict get $vt_count $vt] / $total : 0.0}]
  puts $report [format "%-14s %d (%.1f%%)" $name [dict get $vt_count $vt] $share]
}
puts $report "registers      $registers"
puts $report "latches        $latches"
puts $report "buffers        $buffers"
puts $report "inverters      $inverters"
puts $report "macros, blocks $others"
close $report

# The specification's SLVT limit holds for every level.
set slvt_share [expr {$total ? 100.0 * [dict get $vt_count SL] / $total : 0.0}]
if {$slvt_share > 32.0} {
  puts stderr [format "synth.tcl: SLVT is %.1f%% of the cells, over the limit of 32%%" $slvt_share]
  exit 1
}
