# Stage start

set level   $::env(LEVEL)
set build   $::env(BUILD_DIR)
set stage   $::env(STAGE)
set reports $build/reports

# Read the slow corner and the design
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {$::env(IN_STAGE) eq "synth"} {
  read_lef -tech $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef -library $lef
  }
  read_verilog $build/synth.v
  link_design $level
} else {
  read_db $build/$::env(IN_STAGE).odb
}

# Load the tool's hooks
source $::env(PNR_HOOKS)

# Read constraints and wire values
log_begin $reports/$stage.sdc.log
set ::flow_scan_free 1
read_sdc $::env(SDC)
log_end
source $::env(PLATFORM_DIR)/setRC.tcl

# Bar cells that no stage may add
# Small cells of the xp and x1p sizes crowd the pins of a row, and flops, latches, clock gates
# and delay cells come only from the netlist and the scan swap.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFF* SDF* DHL* DLL* ICG*}
