# Top placement

source flow/common/stage_open.tcl

# Estimate wires from the extraction rules, layer by layer, as extraction will find them
# With the platform's single average value alone, every long net reads as if routed on M2 and repair strings it with
# slow buffers every 30 um: the same placement then read 70 ps worse than the rules give.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Keep the mouths of the SRAM pin channels clear
# Every SRAM's 210 pins leave through the 3 um channel on its west side. Cells that the placer packs in front of
# that channel, on the slot channel side and on the middle channel side, would take the tracks that those wires need
# to fan out, so a soft blockage 1.5 um deep covers each mouth and 1 um beside it.
set mouth_depth 1.5
set mouth_margin 1.0
set pin_channel 3.0
set mouths 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu) - $pin_channel - $mouth_margin}]
  set x2 [expr {[$box xMin] / double($dbu) + $mouth_margin}]
  set y_low [expr {[$box yMin] / double($dbu)}]
  set y_high [expr {[$box yMax] / double($dbu)}]
  create_blockage -region [list [expr {max(0.0, $x1)}] [expr {$y_low - $mouth_depth}] $x2 $y_low] -soft
  create_blockage -region [list [expr {max(0.0, $x1)}] $y_high $x2 [expr {$y_high + $mouth_depth}]] -soft
  incr mouths 2
}
puts "place: $mouths soft blockages at SRAM pin channel mouths"

# Give each SRAM write mask half one strong driver
# Each half is one net to 32 pins of 5 fF in a column 4.6 um long, 20 to 30 um from the bank logic. Left to the
# placer's and repair's buffering, such a column gets a chain of ten buffers in one spot, about 450 ps, where one
# BUFx12f (368 fF) drives all 32. The driver goes in ahead of placement and its net is kept as it is.
set mask_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set by_net [dict create]
  foreach iterm [$inst getITerms] {
    if {[string match "wmask_in*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict lappend by_net [[$iterm getNet] getName] $iterm
    }
  }
  dict for {net_name iterms} $by_net {
    if {[llength $iterms] < 8} continue
    set driver [[$block findNet $net_name] getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    set pins [lmap iterm $iterms { get_pins [$inst getName]/[[$iterm getMTerm] getName] }]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pins -buffer_name mask_driver \
      -net_name mask_net]
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
    incr mask_buffers
  }
}
puts "place: $mask_buffers SRAM write mask drivers"

# Fix the core reset synchronizer in the middle of the middle channel
# Its output gates particle_ready at the west edge and drain_valid at the east edge, so it sits halfway between them.
# It is fixed on legal sites ahead of placement, so that the reset tree's first inverters are placed beside it.
set die [$block getDieArea]
source flow/cse_top/middle_channel.tcl
lassign [middle_channel_edges $block] south_top north_bottom
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [expr {($south_top + $north_bottom) / 2}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $center_y && [$box yMax] > $center_y && [$box xMin] <= $center_x && [$box xMax] > $center_x} {
    set center_row $row
  }
}
set site_w [[$center_row getSite] getWidth]
set row_box [$center_row getBBox]
set x [expr {[$row_box xMin] + ($center_x - [$row_box xMin]) / $site_w * $site_w}]
foreach inst [$block getInsts] {
  if {[string match "u_core_reset_sync.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $inst setOrient [$center_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# Route signals on M2 to M7 and clocks from M4, leaving M8 and M9 to the grid
set_routing_layers -signal M2-M7 -clock M4-M7

# Place the cells around the drain's output slices
source flow/cse_top/drain_slices.tcl
global_placement -timing_driven -density 0.60
foreach inst $::drain_slice_insts {
  $inst setPlacementStatus PLACED
}
source flow/cse_top/metal_revision.tcl

# Add the spare cells ahead of the chains
source flow/common/spares.tcl

# Stitch the top's scan chains by location
source flow/common/scan_stitch.tcl

# Repair slew, load and fanout, then setup against ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize
# Setup is repaired once more after legalization. With the tile's derated models, the moves of improve_placement left
# the reset's buffer tree into the drain 22 ps short against ideal clocks.
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose -report_file_name $reports/place.check.rpt

# Report timing at the slow corner, tiles and SRAMs by their Liberty
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/place.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/place.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place.electrical.rpt
report_path_causes $reports/place.failing.tsv
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup_wns $setup_tns $hold_wns]
report_design_area

# Report congestion on a global route of the placement
global_route -allow_congestion -verbose -congestion_report_file $reports/place.congestion.rpt

set summary [open $reports/place.summary.rpt w]
puts $summary [format "setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $setup_wns $setup_tns $hold_wns]
close $summary
source flow/common/supply_connect.tcl

source flow/common/stage_checks.tcl

source flow/common/stage_save.tcl
