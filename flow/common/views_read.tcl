# Routed level read for its hand-off views

set level   $::env(LEVEL)
set build   $::env(BUILD_DIR)
set corner  $::env(SESSION)
set views   $build/views
file mkdir $views

# Read one corner
# Each corner has a session of its own, because a model written with several corners loaded
# takes the slow clock-to-output at the fast corner too. The typical corner has no macro views,
# so only the tile, which holds no macro, has a typical session.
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
set ::clock_tree_built 1
read_sdc $views_sdc

# Extract the routed wires
# The top's views carry the parasitics that the sign-off extracts, the kit's rules with the kit's via resistance,
# because the router's own extraction reads the clock trunks lighter (runs/flow_margins.rst) and flat timing then
# misjudges the inputs' hold. The tile's models stay on the router's extraction: models written from the kit's moved
# the top's tree by 44 ps of insertion and took the bank SRAMs' lead over the tiles (runs/input_hold_cells.rst).
if {$::env(VIEWS_EXTRACTION) eq "kit"} {
  exec env EXTRACT_DEF=$build/$::env(IN_STAGE).def EXTRACT_SPEF=$views/$level.$corner.spef \
    openroad -no_splash -exit flow/common/kit_extract.tcl > $views/$level.$corner.extract.log 2>@1
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/$level.$corner.spef
}
read_spef $views/$level.$corner.spef
puts [format "views, %s: setup wns %.1f ps, hold wns %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
