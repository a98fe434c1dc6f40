# Hand-off views of the routed top

# Read the top at one corner
set views_sdc $::env(SDC)
source flow/common/views_read.tcl

# Abstract, netlist and constraints, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  source flow/cse_top/abstract_keepout.tcl
  write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $views/$level.v
  write_sdc $views/$level.sdc
}
