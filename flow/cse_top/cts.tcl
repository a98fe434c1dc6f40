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
set south_top 0
set north_bottom [[$block getDieArea] yMax]
set tile_w 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "cse_tile"} {
    set tile_w [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  }
  if {$master ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set channel_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
set slot_pitch [expr {([lindex [[$block findInst u_tile1] getLocation] 0] - [lindex [[$block findInst u_tile0] getLocation] 0]) / double($dbu)}]
puts [format "cts: middle channel at y = %.2f um, slot pitch %.3f um" $channel_y $slot_pitch]

# Build the core clock trunk along the middle channel
# The port is at the west end of the channel. A root buffer inside the first M9 pitch drives a repeater and the
# trunk's centre at the middle of the die, which splits west and east and again into one tap for each slot column,
# so every tap sits at the same wire length from the root. The taps drive the SRAM rows and the top's registers of
# their column, and the tree builder builds only below them. A tile's own tree takes about 215 ps behind its clock
# pin, so the tiles get a driver of their own for each column beside the tap, in the channel below their clock pins:
# hung on a tap's tree, the tiles' registers came 20 to 50 ps after the top's (top-22). The drain's clock gate serves
# registers along the whole channel, so it hangs on the centre; each feeder's gate hangs on its column's tap.
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$column * $slot_pitch + $tile_w / 2.0}]
}
set centre_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2.0}]
set root_x 20.0
set trunk {
  clock_root      port                    root_x
  clock_repeater  clock_root              repeater_x
  clock_centre    clock_repeater          centre_x
  clock_west      clock_centre            west_x
  clock_east      clock_centre            east_x
  clock_tap_0     clock_west              tap_0_x
  clock_tap_1     clock_west              tap_1_x
  clock_tap_2     clock_east              tap_2_x
  clock_tap_3     clock_east              tap_3_x
  clock_tiles_0   clock_west              tiles_0_x
  clock_tiles_1   clock_west              tiles_1_x
  clock_tiles_2   clock_east              tiles_2_x
  clock_tiles_3   clock_east              tiles_3_x
}
set place [dict create root_x $root_x repeater_x [expr {($root_x + $centre_x) / 2.0}] centre_x $centre_x \
  west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}] \
  east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}] \
  tap_0_x [lindex $column_x 0] tap_1_x [lindex $column_x 1] tap_2_x [lindex $column_x 2] tap_3_x [lindex $column_x 3]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cse_tile"} continue
  lassign [[$inst findITerm core_clk] getAvgXY] found x
  dict set place tiles_[expr {int(floor($x / double($dbu) / $slot_pitch))}]_x [expr {$x / double($dbu)}]
}

# Find the VDD straps on M7, so that each trunk cell sits under one and draws its current straight from the grid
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
set vdd_m7 [lsort -real -unique $vdd_m7]
if {![llength $vdd_m7]} {
  error "cts: found no VDD strap on M7"
}
proc under_strap {x straps width} {
  set nearest [lindex $straps 0]
  foreach strap $straps {
    if {abs($strap - $x) < abs($nearest - $x)} { set nearest $strap }
  }
  expr {$nearest - $width / 2.0}
}

set port_net [[$block findBTerm core_clk] getNet]
set sinks [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set row_h 0.27
set trunk_nets [dict create port $port_net]
set trunk_width [expr {[$trunk_master getWidth] / double($dbu)}]
foreach {name driver x_key} $trunk {
  set x [under_strap [dict get $place $x_key] $vdd_m7 $trunk_width]
  set y [expr {floor($channel_y / $row_h) * $row_h}]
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
foreach {name driver x_key} $trunk {
  [$block findInst $name] setPlacementStatus FIRM
  set_dont_touch [get_cells $name]
}
foreach name {clock_root clock_repeater clock_centre clock_west clock_east clock_tiles_0 clock_tiles_1 clock_tiles_2 clock_tiles_3} {
  set_dont_touch [get_nets ${name}_net]
}

# Build the trees below the gates and the taps
# The SRAM's view for this stage gives its clock pins 35 ps of insertion delay, so the SRAMs are clocked that much
# ahead of the registers that they face, and their 50 ps hold time costs fewer delay cells at the fast corner.
# The builder balances a tree against the time behind its sinks only where that time is already built, so the
# gates' trees come first. A feeder's gate then sits on its tap's tree with its own branch's delay.
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend gate_nets [[[$block findBTerm fabric_clk] getNet] getName]
set tree_buffers [lmap size {4f 6f 8 10 12f 16f 24} { string cat BUFx$size _ASAP7_75t_L }]
clock_tree_synthesis -max_skew 20 -buf_list $tree_buffers -clk_nets $gate_nets
set tap_nets [lmap tap {clock_tap_0 clock_tap_1 clock_tap_2 clock_tap_3} { string cat $tap _net }]
clock_tree_synthesis -max_skew 20 -buf_list $tree_buffers -clk_nets $tap_nets

# Even out the branches
# The builder balances each tree alone, so the registers of the four columns and of the drain's gate came out up to
# 160 ps apart at the tree stage of top-28, and the tool's tree repair changed nothing. Buffers ahead of the early
# taps and of the drain's gate bring each branch's registers to the latest one's. The tiles join them on the routed
# wires, where their drivers' long nets can be read.
source flow/cse_top/clock_branches.tcl
estimate_parasitics -placement
set branches [clock_branches $block]
for {set round 0} {$round < 6} {incr round} {
  if {![llength [balance_round $block $branches registers clock_delay_$round $round 10.0]]} break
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
