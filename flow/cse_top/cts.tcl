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

# Build the trees
# The core_clk port sits at the middle of the south edge, so the builder's root beside it is already at the die's
# middle and each branch runs about half the die's width. Every macro clock pin counts with the insertion delay of
# its view. A tile's view gives that of its registers, so the top's registers are balanced against the tiles'
# registers, not against the tile pins. The SRAM's view for this stage gives its clock pins 60 ps, so the SRAMs are
# clocked that much ahead of the registers that they face, and their 50 ps hold time costs fewer delay cells at the
# fast corner. The trees take SLVT buffers, as the tile's own tree does, so that the top's registers and the tiles'
# track between the corners.
set tree_buffers [lmap size {4f 6f 8 10 12f 16f 24} { string cat BUFx$size _ASAP7_75t_SL }]
clock_tree_synthesis -max_skew 20 -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL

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
# slack with the trunk's cells under the channel's straps. Hold gets 10 ps: on release 1.4's routed top the
# placement estimate read hold at FF better than the sign-off by 7.3 ps at the 99th percentile of the 447 endpoints
# within 20 ps of failing, and by more than 10 ps at two scan hops, left to the route stage. The inputs' surplus
# cells are taken off in the ECO stage.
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
