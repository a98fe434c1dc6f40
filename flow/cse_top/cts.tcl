# Top clock tree

source flow/common/stage_open.tcl
source flow/common/fast_scene.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Price clock wires as M5
# The platform's value for clock wires is that of the lowest layers, while the trunks run on M4 to M7.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Build the trees
# Every macro clock pin counts with the insertion delay of its view. A tile's view gives that of its registers, so
# the top's registers are balanced against the tiles' registers, not against the tile pins. The SRAM's view for this
# stage gives its clock pins 35 ps, so the SRAMs are clocked that much ahead of the registers that they face, and
# their 50 ps hold time costs fewer delay cells at the fast corner.
set tree_buffers [lmap size {4f 6f 8 10 12f 16f 24} { string cat BUFx$size _ASAP7_75t_SL }]
clock_tree_synthesis -max_skew 20 -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL

# Move the root into the middle channel, under the grid
# The builder put the root beside the port at x = 0.9 um, in the die's edge rows, where it and the input stage
# around it were the hot spot of the static drop. Every path of the tree passes through the root, so moving it
# 18 um east along the channel, under a VDD strap on M7, shifts all arrivals alike. A trunk placed by script along
# the channel, with a tap for each slot column, made every register 100 ps later and failed the port paths at the
# sign-off, so the builder's tree stays below the root (runs/top_clock_trunk.rst).
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set channel_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
set vdd_m7 {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} continue
    # Straps on M7 are cut at the tiles, so take the pieces that cross the channel
    if {[[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$box getDX] * 10 &&
        [$box yMin] < $channel_y * $dbu && [$box yMax] > $channel_y * $dbu} {
      lappend vdd_m7 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
if {![llength $vdd_m7]} {
  error "cts: found no VDD strap on M7"
}
set root_x [lindex $vdd_m7 0]
foreach strap $vdd_m7 {
  if {abs($strap - 18.0) < abs($root_x - 18.0)} {
    set root_x $strap
  }
}
set port_net [[$block findBTerm core_clk] getNet]
set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $loads] != 1} {
  error "cts: the core_clk port drives [llength $loads] pins, expected the root alone"
}
set root [[lindex $loads 0] getInst]
set root_w [expr {[[$root getMaster] getWidth] / double($dbu)}]
set row_h 0.27
$root setLocation [expr {round(($root_x - $root_w / 2.0) * $dbu)}] [expr {round(floor($channel_y / $row_h) * $row_h * $dbu)}]
detailed_placement
puts [format "cts: root %s moved to (%.1f, %.1f)" [$root getName] $root_x [expr {floor($channel_y / $row_h) * $row_h}]]

# Time against the tree
set ::clock_tree_built 1
set ::flow_scan_free 1
read_sdc $::env(SDC)
estimate_parasitics -placement
source flow/common/clock_latency.tcl

# Report the SRAM clock arrivals against the registers at both corners
set report [open $reports/cts.sram_clock.rpt w]
foreach scene {slow fast} {
  set registers [lmap entry [clock_latencies core_clk $scene] { lindex $entry 1 }]
  set reference [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set offsets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    lappend offsets [expr {[pin_latency [get_pins [$inst getName]/wclk] core_clk $scene] - $reference}]
  }
  set offsets [lsort -real $offsets]
  puts $report [format "%s: %d SRAM clock pins %.1f to %.1f ps from the registers' mean of %.1f ps" $scene \
    [llength $offsets] [lindex $offsets 0] [lindex $offsets end] $reference]
}
close $report
puts [exec cat $reports/cts.sram_clock.rpt]
source flow/common/clock_report.tcl

# Repair setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose -report_file_name $reports/cts.check.rpt
global_connect
estimate_parasitics -placement

# Reports
source flow/common/clock_report.tcl
source flow/common/timing_summary.tcl

source flow/common/stage_save.tcl
