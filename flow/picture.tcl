# Picture of a DEF, drawn by OpenROAD: its wires without the supply nets, or
# with CELLS=1 its cells alone, and with ONLY=FILE only the cells that FILE names

set kit_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set kit_dir $::env(PLATFORM_DIR)
}
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(DEF)

# The ECO's picture shows only the cells that it added, over the blocks.
if {[info exists ::env(ONLY)]} {
  set keep [dict create]
  set input [open $::env(ONLY)]
  foreach name [split [string trim [read $input]] \n] {
    dict set keep $name 1
  }
  close $input
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock] && ![dict exists $keep [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

set resolution 0.1
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
set area {}
if {[info exists ::env(AREA)]} {
  set area [list -area $::env(AREA)]
}

# Cells alone
# Below a few pixels a cell is drawn only in the detailed view. Wires, layer
# shapes and the fill and tap cells are left out, so that the placed cells
# stand out against the blocks' outlines.
set options {{Nets/Power false} {Nets/Ground false}}
if {[info exists ::env(CELLS)] && $::env(CELLS)} {
  set options {{Nets/* false} {Layers/* false} {{Misc/Detailed view} true} {Instances/Physical/* false}}
}
save_image -resolution $resolution {*}$area {*}[concat {*}[lmap option $options {list -display_option $option}]] \
  $::env(PNG)
