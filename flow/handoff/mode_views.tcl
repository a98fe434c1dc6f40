# Hand-off constraints of one mode

set level $::env(LEVEL)
set mode  $::env(HANDOFF_MODE)
set out   $::env(HANDOFF_OUT)
puts "handoff: $level, $mode mode"

# Read the slow corner and the final layout
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_LAYOUT)

# Read the extracted wires ahead of the constraints
# The port budgets refer to the register nearest the mean clock arrival, so the wires must be
# in place when the constraints pick it.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
puts [format "handoff: %s mode, setup wns %.1f ps, hold wns %.1f ps at the slow corner" $mode \
  [worst_slack -max] [worst_slack -min]]

# Write the constraints as the timer holds them
write_sdc $out/$level.$mode.sdc

# Write the netlist with its supply connections, from the functional session
if {$mode eq "func"} {
  write_verilog -include_pwr_gnd -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $out/$level.supply.v
}
