# Placed slave with the metal revision cells beside and apart

# Place the slave's netlist
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef -library $lef
}
read_verilog $::env(CASE_NETLIST)
link_design cse_ahb_slave
initialize_floorplan -site asap7sc7p5t -utilization 40 -aspect_ratio 1 -core_space 1
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6

# Fix each bit's pair in the row of its readers, as the layout does, and legalize the rest
source flow/cse_top/metal_revision.tcl
detailed_placement
write_def $::env(CASE_OUT).beside.def

# Move bit 2's unused cell to 3 um east of its tie-low cell, in the same row
set block [ord::get_db_block]
set free [$block findInst "g_metal_revision\[2\].u_bit.u_tie_high"]
lassign [[$block findInst "g_metal_revision\[2\].u_bit.u_tie_low"] getLocation] x y
$free setPlacementStatus PLACED
$free setLocation [expr {$x + 3 * [$block getDefUnits]}] $y
write_def $::env(CASE_OUT).apart.def
puts "metal_revision_placed: [$free getName] moved 3 um east of its tie-low cell"
