# Netlist and DEF of a saved layout database

read_db $::env(ODB)

if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  write_def $::env(DEF)
}

# Taps, fill and decaps have no function and no Liberty cell, so the
# equivalence checker would refuse them.
if {[info exists ::env(VERILOG)] && $::env(VERILOG) ne ""} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VERILOG)
}
