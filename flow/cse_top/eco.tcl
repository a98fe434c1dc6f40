# Top ECO on the routed layout

set ::clock_tree_built 1
source flow/common/stage_open.tcl
source flow/common/fast_scene.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]
source flow/common/reroute.tcl
source flow/common/kit_parasitics.tcl

# Buffer every port that meets logic
# Each signal port gets a buffer of its own next to it, so that the outside drive and load see one cell and the
# block's logic sees the buffer. Repair had left 27 ports, most of the bus slave's inputs, straight on gates.
global_route -start_incremental
set touched {}
set dbu [$block getDefUnits]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk fabric_clk}} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  if {[llength $iterms] == 1} {
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$net getName]] -location $location \
      -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] -location $location \
      -buffer_name port_buffer -net_name port_net
  }
  lappend touched $net
  incr port_buffers
}
puts "eco: $port_buffers ports buffered"
reroute_edits $block $touched {port_buffer*} eco

# Repair the last setup misses on the extracted routes
# The port buffer on drain_ready lies on the port's paths to the 128 drain_data registers, which the route stage
# left 0.8 ps from failing, and took 14 ps from them on top-14. Hold keeps the route stage's margin.
source flow/common/routed_constraints.tcl
repair_on_routes 3 10
source flow/cse_top/port_hold_trim.tcl

# Judge the layout on the kit's extraction, in a session for each mode and corner
# The trimmed inputs are left with as little as the ports' 2.1 ps margin on those wires, where the router's
# extraction can read them up to 9 ps worse and a session with both corners 0.22 ps worse.
set kit_judged 1
source flow/common/route_check.tcl
