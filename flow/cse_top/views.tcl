# Hand-off views of the routed top

set level   $::env(LEVEL)
set build   $::env(BUILD_DIR)
set corner  $::env(SESSION)
set views   $build/views
file mkdir $views

# Read one corner
if {$corner eq "slow"} {
  set libs [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)]
} else {
  set libs [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)]
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build/$::env(IN_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Extract the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$level.$corner.spef
read_spef $views/$level.$corner.spef
puts [format "views, %s: setup wns %.1f ps, hold wns %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Abstract, netlist and constraints, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  source flow/cse_top/abstract_keepout.tcl
  write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $views/$level.v
  write_sdc $views/$level.sdc
}
