# ASAP7 views, tracks and wire values

if {[info exists ::env(PLATFORM_DIR)]} {
  set kit_dir $::env(PLATFORM_DIR)
} else {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7
}
if {![file isdirectory $kit_dir/lef]} {
  error "ASAP7 platform not found at $kit_dir (set PLATFORM_DIR)"
}

# Every threshold flavour is read, because synthesis and repair mix them.
set kit_flavours {R L SL}

# The first file of a family is taken where the kit has several dates.
proc kit_liberty_files {corner} {
  global kit_dir kit_flavours
  set files {}
  foreach flavour $kit_flavours {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain \
        $kit_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_${corner}_nldm_2*.lib*]]
      if {$found eq ""} {
        error "no $family ${flavour}VT $corner Liberty in $kit_dir"
      }
      lappend files [lindex $found 0]
    }
  }
  return $files
}

# Macros whose views live beside the cells take only their name. A block's
# own views come as a LEF and a Liberty path in which %s stands for the corner.
# With several corners each gets its own libraries.
proc read_kit {corners macros {block_views {}}} {
  global kit_dir kit_flavours
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $kit_flavours {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $kit_dir/lef/$macro.lef
  }
  foreach {lef lib} $block_views {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [kit_liberty_files $corner]
    foreach macro $macros {
      lappend files $kit_dir/lib/NLDM/$macro.lib
    }
    foreach {lef lib} $block_views {
      lappend files [format $lib $corner]
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

proc microns {value} {
  expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}
}

proc kit_tracks {} {
  global kit_dir
  source $kit_dir/openRoad/make_tracks.tcl
}

proc kit_wire_values {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_extraction_rules_file $kit_dir/rcx_patterns.rules
}

# Cells that repair may add. The kit's weak cells stay out, and so do its
# delay cells until hold repair, so that setup repair and sizing do not leave
# them where they count against the hold-buffer budget.
proc kit_dont_use {{delay_cells barred}} {
  set barred {}
  foreach cell [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4* */DFFLQx4*}] {
    if {$delay_cells eq "barred" || ![string match HB* [get_name $cell]]} {
      lappend barred $cell
    }
  }
  set_dont_use $barred
}
