# Parasitics of a level's final DEF, extracted as the sign-off extracts them
#   DEF, SPEF, MACROS, LANE_LEF (top only)

source scripts/report_common.tcl
source flow/lib/kit.tcl

set def [require_file [require_env DEF] "final DEF"]
set spef [require_env SPEF]

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $kit_flavours {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro [env_or MACROS ""] {
  read_lef $kit_dir/lef/$macro.lef
}
set lane_lef [env_or LANE_LEF ""]
if {$lane_lef ne ""} {
  read_lef [require_file $lane_lef "lane abstract"]
}
read_def $def

# Cut resistances
# The technology LEF gives the cuts no resistance. The values are the kit's via
# resistances (setRC.tcl) in ohms, with V9 taking V8's, as the sign-off sets them.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
file mkdir [file dirname $spef]
write_spef $spef
puts "parasitics: $spef"
