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

# Even out the clock branches on the extracted routes
# The branches that the tree stage balanced on estimated wires move apart once routed: the drain's long tree came out
# 13 ps earlier than the columns' (top-22). Flat timing counts port budgets from the mean of all registers, most of
# them in the tiles, so the tiles are balanced with the top's branches. Each round delays the early branches and
# routes the changed nets again; a last round keeps every tile's registers 10 ps behind its bank SRAMs.
source flow/cse_top/clock_branches.tcl
set block [ord::get_db_block]
set branches [clock_branches $block]
source flow/common/reroute.tcl
for {set round 0} {$round < 2} {incr round} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  global_route -start_incremental
  set touched [balance_round $block $branches {registers tile} clock_routed_delay_$round $round 6.0]
  if {![llength $touched]} {
    global_route -end_incremental
    break
  }
  reroute_edits $block $touched clock_routed_delay_${round}_* route.balance
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
global_route -start_incremental
set touched [lead_round $block $branches clock_lead_delay 10.0]
if {[llength $touched]} {
  reroute_edits $block $touched clock_lead_delay_* route.balance
} else {
  global_route -end_incremental
}

# Ask 20 ps more hold at the drain's outputs
# Flat timing counts their hold from the register nearest the mean of all registers, most of them in the tiles, while
# this stage sees only the top's registers, and on the routed wires the drain's branch came 15 to 19 ps ahead of the
# tiles at the fast corner with the slow corner balanced: flat timing read drain_valid at -5.0 ps without this margin.
set_output_delay {*}[at_mean_arrival core_clk] -min -20 [get_ports {drain_valid drain_data[*] drain_last}]

# Repair on the extracted routes
# Extraction reads the port paths from drain_ready about 8 ps worse than the global routes, and their hold buffers
# leave repair there no room, so the last setup misses are repaired on the routed wires, keeping hold.
repair_on_routes 3 3
source flow/common/route_check.tcl
