# Netlist for the equivalence check

foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# Take the scan outputs off
# The reference ties scan_out to 0 and has the port removed, so the stitched chains end here.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "equiv: removed $removed scan outputs"

write_verilog $::env(EQUIV_NETLIST)
