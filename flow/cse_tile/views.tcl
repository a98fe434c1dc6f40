# Hand-off views of the routed tile

# Read the tile at one corner
# The views' constraints set no port drivers, which a model would count into every arc.
set views_sdc $::env(VIEWS_SDC)
source flow/common/views_read.tcl

# Timing model
write_timing_model -library_name ${level}_$corner -cell_name $level $views/$level.$corner.lib

# Abstract, netlist and constraints, from the slow session
# Every layer that the tile routes on is blocked over its outline, so the top routes only above.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $views/$level.v
  write_sdc $views/$level.sdc
}
