# Hand-off views of the routed tile

set level   $::env(LEVEL)
set build   $::env(BUILD_DIR)
set corner  $::env(SESSION)
set views   $build/views
file mkdir $views

# Read one corner
# Each corner has a session of its own, because a model written with several corners loaded
# takes the slow clock-to-output at the fast corner too.
if {$corner eq "slow"} {
  set libs [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)]
} elseif {$corner eq "typical"} {
  set libs $::env(LIB_TYPICAL)
} else {
  set libs [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)]
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build/$::env(IN_STAGE).odb

# Read the constraints against the built tree
# The views' constraints set no port drivers, which a model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Extract the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$level.$corner.spef
read_spef $views/$level.$corner.spef
puts [format "views, %s: setup wns %.1f ps, hold wns %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Timing model
write_timing_model -library_name ${level}_$corner -cell_name $level $views/$level.$corner.lib

# Abstract, netlist and constraints, from the slow session
# Every layer that the tile routes on is blocked over its outline, so the top routes only above.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $views/$level.v
  write_sdc $views/$level.sdc
}
