# Top routing

set ::clock_tree_built 1
source flow/common/stage_open.tcl
source flow/common/fast_scene.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Give the grid's layers their resistance
# The platform leaves M8 and M9 without one, which stops the supply analysis; the values are those of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Route globally
# The route must end without overflow: an overflow stops the stage here, with the congested places in the report.
set_thread_count $::env(ROUTE_THREADS)
global_route -congestion_report_file $reports/route.congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
foreach scene {slow fast} {
  puts [format "global route, %s: setup wns %.1f ps, hold wns %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
# Hold is left to the repair on the extracted routes. The global routes read the drain's long tree about 40 ps later
# than the tree stage and the extracted routes do, which the routed balancing confirms, so hold repair here buffered
# paths into the drain that met once routed.
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/route.incremental_congestion.rpt
estimate_parasitics -global_routing
foreach scene {slow fast} {
  puts [format "global route after repair, %s: setup wns %.1f ps, hold wns %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Check antennas
# The platform's technology LEF states no antenna rules, so the check is expected to be clean.
set antennas [check_antennas -report_file $reports/route.antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after global routing"
}

# Keep the globally routed database, from which detailed routing can start again
write_db $build/route.global.odb

# Route in detail
detailed_route -output_drc $reports/route.drc.rpt -droute_end_iter 64 -verbose 1

# Repair on the extracted routes
# Extraction reads the port paths from drain_ready about 8 ps worse than the global routes, and their hold buffers
# leave repair there no room, so the last setup misses are repaired on the routed wires, keeping hold. Hold is
# repaired to 10 ps, because on the release 1.3 layout this stage read hold at the fast corner up to 9.5 ps better
# than the sign-off (u_drain.slot_data[0][84]/D). All of that is extraction: on the sign-off's parasitics the two
# agree within 1.0 ps.
source flow/common/routed_constraints.tcl
repair_on_routes 3 10
source flow/common/route_check.tcl
