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
detailed_placement

# Put each bit's unused cell beside its used one, as the layout does
set block [ord::get_db_block]
set unused {}
foreach bit {0 1 2 3} {
  set high [$block findInst "g_metal_revision\[$bit\].u_bit.u_tie_high"]
  set low [$block findInst "g_metal_revision\[$bit\].u_bit.u_tie_low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "bit $bit lacks a tie cell"
  }
  set high_net [[$high findITerm H] getNet]
  if {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1} {
    lassign [list $high $low] used free
  } else {
    lassign [list $low $high] used free
  }
  lassign [$used getLocation] x y
  $free setOrient [$used getOrient]
  $free setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  lappend unused $free
}
write_def $::env(CASE_OUT).beside.def

# Move bit 2's unused cell 3 um to the east
set free [lindex $unused 2]
lassign [$free getLocation] x y
$free setLocation [expr {$x + 3 * [$block getDefUnits]}] $y
write_def $::env(CASE_OUT).apart.def
puts "metal_revision_placed: [$free getName] moved 3 um east of its place beside the used cell"
