# Hand-off views of a hardened level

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
} else {
  set libs [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)]
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build/$::env(IN_STAGE).odb
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Timing model
write_timing_model -library_name ${level}_$corner -cell_name $level $views/$level.$corner.lib

# Abstract, from the slow session
# Until the level is routed, every routing layer that the level owns is blocked over the whole
# outline, so that the top routes only above it.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  foreach name $::env(VIEWS_BLOCKED_LAYERS) {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
