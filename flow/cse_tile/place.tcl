# Tile placement

source flow/common/stage_open.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Fix the slices
source flow/cse_tile/slices.tcl

# Place the rest for the chains
# Scan flops and taps fill about 77% of the core, so a target density a little above that
# spreads the logic evenly and leaves room for repair.
set density 0.80
global_placement -timing_driven -density $density -skip_io

# Add the spare cells, so that the chains take their flops
source flow/common/spares.tcl

# Stitch the chains and place again
source flow/common/scan_stitch.tcl
global_placement -timing_driven -incremental -density $density -skip_io

# Repair and legalise
# Repairs pass over locked cells, so the slices are freed for each repair and put back in
# their columns behind it.
estimate_parasitics -placement
free_slices

# Buffer every port
# Sign-off wants a buffer between each switching port and the logic, even where a port meets a
# register straight, and the later repairs are told to keep these buffers.
set_opt_config -keep_port_buffers 1
buffer_ports
repair_design
legalise_slices
free_slices
repair_timing -setup
legalise_slices
detailed_placement
improve_placement
check_placement -verbose -report_file_name $reports/place.check.rpt
estimate_parasitics -placement

# Reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/place.hold.rpt
report_path_causes $reports/place.failing.tsv
report_design_area > $reports/place.area.rpt
source flow/common/slice_report.tcl

# Count cells by flavour, taps aside
set flavours [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    dict incr flavours $flavour
    incr cells
  }
}
# Write the summary
set summary [open $reports/place.summary.rpt w]
puts $summary [format "setup wns %.1f ps tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold wns %.1f ps tns %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $summary [format "cells %d slvt %.1f%% rvt %.1f%% lvt %.1f%%" $cells \
  [expr {100.0 * [dict get $flavours SL] / $cells}] [expr {100.0 * [dict get $flavours R] / $cells}] \
  [expr {100.0 * [dict get $flavours L] / $cells}]]
puts $summary [string trim [exec cat $reports/place.area.rpt]]
close $summary
source flow/common/supply_connect.tcl

source flow/common/stage_checks.tcl

source flow/common/stage_save.tcl
