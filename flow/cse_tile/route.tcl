# Tile routing

set ::clock_tree_built 1
source flow/common/stage_open.tcl
source flow/common/fast_scene.tcl
set ::flow_scan_free 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

# Route globally
# The route must end without overflow: an overflow stops the stage here, with the congested
# places in the report.
set_thread_count $::env(ROUTE_THREADS)
global_route -congestion_report_file $reports/route.congestion.rpt -verbose

# Repair on global routes
# Repairs move cells, so their routes are updated incrementally behind them.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 12
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route.incremental_congestion.rpt
estimate_parasitics -global_routing
foreach scene {slow fast} {
  puts [format "global route, %s: setup wns %.1f ps, hold wns %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Check antennas
# The platform's technology LEF states no antenna rules, so the check is expected to be clean;
# any violation stops the stage, since the library has no diode cell to repair it with.
set antennas [check_antennas -report_file $reports/route.antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after global routing"
}

# Route in detail
detailed_route -output_drc $reports/route.drc.rpt -droute_end_iter 64 -verbose 1
source flow/common/route_check.tcl
source flow/common/slice_report.tcl
