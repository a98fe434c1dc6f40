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

# Find the middle channel
source flow/cse_top/middle_channel.tcl
lassign [middle_channel_edges $block] south_top north_bottom
set tile_w [expr {[[[$block findInst u_tile0] getMaster] getWidth] / double($dbu)}]
set channel_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
set slot_pitch [expr {([lindex [[$block findInst u_tile1] getLocation] 0] - [lindex [[$block findInst u_tile0] getLocation] 0]) / double($dbu)}]
puts [format "cts: middle channel at y = %.2f um, slot pitch %.3f um" $channel_y $slot_pitch]

# Build the core clock trunk from the middle of the south edge
# The core_clk port sits at the middle of the south edge. A root buffer beside it drives the trunk's centre in the
# middle channel, from which a driver for each half runs west and east, and that drives one tile driver and one tap
# for each of its two columns. A tile's own tree takes about 230 ps behind its clock pin at the slow corner, so the
# tile drivers drive the tiles' clock pins straight, while the taps drive the top's registers and SRAMs through delay
# cells, set by the balancing below at both corners, and the tree builder builds only below the taps. The tiles and
# the registers of a half share the root, the centre and the half's driver, about 170 ps at the slow corner, which
# the timing of every path between a tile and the top counts as common. The tiles' clock pins lie at their west
# ends, so each half's driver sits midway between its two tile drivers, and the centre midway between the halves.
# The drain's clock gate serves registers along the whole channel, so it hangs on the centre; each feeder's gate
# hangs on its column's tap.
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$column * $slot_pitch + $tile_w / 2.0}]
}
lassign [[$block findBTerm core_clk] getFirstPinLocation] found port_x port_y
set root_y [expr {($port_y / double($dbu)) + 3.0}]
set trunk {
  clock_root          port                root
  clock_centre        clock_root          centre
  clock_west          clock_centre        west
  clock_east          clock_centre        east
  clock_tiles_0       clock_west          tiles_0
  clock_tiles_1       clock_west          tiles_1
  clock_tiles_2       clock_east          tiles_2
  clock_tiles_3       clock_east          tiles_3
  clock_tap_0         clock_west          tap_0
  clock_tap_1         clock_west          tap_1
  clock_tap_2         clock_east          tap_2
  clock_tap_3         clock_east          tap_3
}
set place [dict create root [list [expr {$port_x / double($dbu)}] $root_y]]
for {set column 0} {$column < 4} {incr column} {
  dict set place tap_$column [list [lindex $column_x $column] $channel_y]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cse_tile"} continue
  lassign [[$inst findITerm core_clk] getAvgXY] found x
  dict set place tiles_[expr {int(floor($x / double($dbu) / $slot_pitch))}] [list [expr {$x / double($dbu)}] $channel_y]
}
foreach {middle first second} {west tiles_0 tiles_1 east tiles_2 tiles_3 centre west east} {
  dict set place $middle [list [expr {([lindex [dict get $place $first] 0] + [lindex [dict get $place $second] 0]) / 2.0}] $channel_y]
}

# Find the VDD straps on M7, so that each trunk cell sits under one and draws its current straight from the grid
# Straps on M7 are cut at the tiles, so each cell takes a piece that crosses its own row.
set vdd_m7 {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} continue
    if {[[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$box getDX] * 10} {
      lappend vdd_m7 [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
proc under_strap {x y straps width} {
  set nearest {}
  foreach strap $straps {
    lassign $strap strap_x low high
    if {$y < $low || $y > $high} continue
    if {$nearest eq {} || abs($strap_x - $x) < abs($nearest - $x)} { set nearest $strap_x }
  }
  if {$nearest eq {}} {
    error "cts: no VDD strap on M7 crosses y = $y"
  }
  expr {$nearest - $width / 2.0}
}

set port_net [[$block findBTerm core_clk] getNet]
set sinks [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set row_h 0.27
set trunk_nets [dict create port $port_net]
set trunk_width [expr {[$trunk_master getWidth] / double($dbu)}]
foreach {name driver key} $trunk {
  lassign [dict get $place $key] x y
  set x [under_strap $x $y $vdd_m7 $trunk_width]
  set y [expr {floor($y / $row_h) * $row_h}]
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect [dict get $trunk_nets $driver]
  [$inst findITerm Y] connect $net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  dict set trunk_nets $name $net
  puts [format "cts: %s at (%.1f, %.1f) driven by %s" $name $x $y $driver]
}

# Hang each sink on the tap or the tile driver of its column
set counts [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[$inst getName] eq {u_drain.u_gate.u_icg}} {
    set tap clock_centre
  } else {
    set column [expr {min(3, max(0, int(floor($x / $slot_pitch))))}]
    set tap [expr {[[$inst getMaster] getName] eq "cse_tile" ? "clock_tiles_$column" : "clock_tap_$column"}]
  }
  $iterm disconnect
  $iterm connect [dict get $trunk_nets $tap]
  dict incr counts $tap
}
dict for {tap count} $counts {
  puts "cts: $tap drives $count clock pins"
}
if {[llength [$port_net getITerms]] != 1} {
  error "cts: the core_clk port still drives [expr {[llength [$port_net getITerms]] - 1}] pins besides the root"
}

# Legalise the trunk and hold it
detailed_placement
foreach {name driver key} $trunk {
  [$block findInst $name] setPlacementStatus FIRM
  set_dont_touch [get_cells $name]
}
foreach name {clock_root clock_centre clock_west clock_east clock_tiles_0 clock_tiles_1 clock_tiles_2 clock_tiles_3} {
  set_dont_touch [get_nets ${name}_net]
}

# Build the trees below the gates and the taps
# The SRAM's view for this stage gives its clock pins 35 ps of insertion delay, so the SRAMs are clocked that much
# ahead of the registers that they face, and their 50 ps hold time costs fewer delay cells at the fast corner.
# The builder balances a tree against the time behind its sinks only where that time is already built, so the
# gates' trees come first. A feeder's gate then sits on its tap's tree with its own branch's delay. The trees take
# SLVT buffers, as the tile's own tree does, so that the top's registers and the tiles' track between the corners.
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend gate_nets [[[$block findBTerm fabric_clk] getNet] getName]
set tree_buffers [lmap size {4f 6f 8 10 12f 16f 24} { string cat BUFx$size _ASAP7_75t_SL }]
clock_tree_synthesis -max_skew 20 -buf_list $tree_buffers -clk_nets $gate_nets
set tap_nets [lmap tap {clock_tap_0 clock_tap_1 clock_tap_2 clock_tap_3} { string cat $tap _net }]
clock_tree_synthesis -max_skew 20 -buf_list $tree_buffers -clk_nets $tap_nets

# Even out the branches
# The builder balances each tree alone, and the tiles' registers wait about 230 ps behind their clock pins. Delay
# cells ahead of the early taps, of the drain's gate and of the early tile drivers bring every branch to the latest
# one at both corners.
source flow/cse_top/clock_branches.tcl
estimate_parasitics -placement
set branches [clock_branches $block]
for {set round 0} {$round < 6} {incr round} {
  if {![llength [balance_round $block $branches {registers tile} clock_delay_$round $round 8.0]]} break
  detailed_placement
  estimate_parasitics -placement
}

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
# Setup is repaired once more behind hold, whose buffers on the particle inputs took the last 0.3 ps of their setup
# slack with the trunk's cells under the channel's straps.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
repair_timing -setup
detailed_placement
check_placement -verbose -report_file_name $reports/cts.check.rpt
global_connect
estimate_parasitics -placement

# Reports
source flow/common/clock_report.tcl
source flow/common/timing_summary.tcl

source flow/common/stage_save.tcl
