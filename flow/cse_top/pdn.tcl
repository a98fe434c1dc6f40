# Top power grid

source flow/common/stage_open.tcl

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Estimate the load
# The tile and top figures are the sign-off's power of the workload (tile-5, top-11), and the SRAM figure is the
# specification's estimate. The budget is 2% of the 0.70 V at which the sign-off analyses the drop, 14.0 mV.
set supply_v 0.70
set budget_v [expr {0.02 * $supply_v}]
set tile_mw 10.9
set sram_mw 1.2
set top_cells_mw 26.1
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set load_a [expr {(8 * $tile_mw + 72 * $sram_mw + $top_cells_mw) / 1000.0 / $supply_v}]
set current_density [expr {$load_a / ($die_w * $die_h)}]

# Size the mesh
# The M9 straps are the block's supply pins. Each net's M8 strap carries its band between two M9 straps, and each M7
# strap its band between two M8 straps, so a strap of sheet resistance r, width w and pitch p, fed every q, drops
# J p (r / w) q^2 / 8 in its middle, with the sign-off analysis's 0.401 ohm a square on M7 to M9.
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 21.6
set m9_width 1.6
set m9_pitch 43.2
set m7_drop [expr {$current_density * $m7_pitch * (0.401 / $m7_width) * $m8_pitch ** 2 / 8}]
set m8_drop [expr {$current_density * $m8_pitch * (0.401 / $m8_width) * $m9_pitch ** 2 / 8}]
puts [format "pdn: %.0f mA over %.0f x %.0f um, estimated mesh drop %.1f mV (M7 %.1f, M8 %.1f) of %.1f mV" \
  [expr {1000 * $load_a}] $die_w $die_h [expr {1000 * ($m7_drop + $m8_drop)}] [expr {1000 * $m7_drop}] \
  [expr {1000 * $m8_drop}] [expr {1000 * $budget_v}]]
if {$m7_drop + $m8_drop > 0.5 * $budget_v} {
  error "pdn: the mesh takes over half of the top's IR budget"
}

# Center one pair of M8 straps on the middle channel, whose short M7 pieces between the SRAM rows have no other feed
source flow/cse_top/middle_channel.tcl
lassign [middle_channel_edges $block] south_top north_bottom
set middle_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
set m8_spacing 2.0
set m8_offset [expr {fmod($middle_y - $m8_width - $m8_spacing / 2, $m8_pitch)}]

# Core grid: rails on M1 and M2 under the M7, M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.7

# Add a VDD strap on M7 over the input stage
# The input registers sit at the west end of the middle channel, against the port pins, 5 to 7 um from the nearest
# VDD straps on M7 (the SRAM grid's at 5.9 um, the core grid's at 8.1 um). With both nets on M9 at that end they
# still dropped 14.9 mV, 6.3 mV of it along the rails and 6.8 mV in the stacks down to them (runs/top_ir_drop.rst).
# A VDD strap at 4.05 um, between the VSS strap at 2.7 um and the SRAM grid's, halves their distance to VDD and adds
# a stack at every rail there. It keeps clear of the pins' first 2 um.
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset 4.05 -nets VDD -number_of_straps 1
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset 10.8

# Give each end of the die both nets on M9
# The mesh's first strap at the west end is VSS and its last at the east end VDD. The first routed top dropped
# 25.3 mV of VDD at the west end of the middle channel, 31 um from the first VDD strap, and 12.4 mV of that was
# along the M8 straps between them (runs/top_ir_drop.rst). A VDD strap at the west edge and a VSS strap beside
# the last VDD strap at the east edge put both nets within 11 um of every cell.
set edge_centre 0.8
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset $edge_centre -nets VDD \
  -number_of_straps 1
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch \
  -offset [expr {$die_w - $edge_centre - 2 * $m9_width - 1.6}] -nets VSS -number_of_straps 1
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M7 M8}

# Space the cuts wider than the via rules do, or the generated arrays break the cut spacing rules: V6 wants 45 nm
# between cuts (a pitch of 78 nm, also in the stacks down to the rails) and V8 a pitch of 114 nm.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: the core grid's M7 straps cross the tiles' M6 supply pins
define_pdn_grid -name tile -voltage_domains CORE -macro -cells cse_tile -grid_over_boundary
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their supply pins are M4 stripes across the full width, so two pairs of M7 straps over each macro reach them
# by stacked vias and join the core grid's M8. The halo keeps the core grid's M7 out of the west pin channel.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -grid_over_boundary \
  -halo {3.0 0.0 0.0 0.0}
add_pdn_stripe -grid sram -layer M7 -width $m7_width -pitch 4.18 -offset 0.8
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# Check that every shape of both nets is joined
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

source flow/common/stage_save.tcl
