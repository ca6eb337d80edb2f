# The register that each clock's port delays count from in the top's own
# session, with the lanes as blocks, for flat timing to read the same port
# budgets as the top's sign-off

source scripts/timing_session.tcl

set references [require_env REFERENCES]
if {![dict size $port_references]} {
  puts "FAIL no port delay counts from a register"
  exit 1
}
set out [open $references w]
dict for {clock reference} $port_references {
  puts $out [list $clock [lindex $reference 0]]
}
close $out
dict for {clock reference} $port_references {
  puts "port references: $clock from [lindex $reference 0]"
}
