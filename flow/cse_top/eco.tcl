# Top ECO on the routed layout

set ::clock_tree_built 1
source flow/common/stage_open.tcl
source flow/common/fast_scene.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]
source flow/common/reroute.tcl

# Delay each tile scan input
# Before the tile's models carried the sign-off's derates, flat timing with the tiles' netlists read hold from a scan
# input port into a tile's first scan flop about 10 ps worse than the tile's view did (-1.9 ps at u_tile0/scan_in[1]
# against +8.5 ps). The models now read it as flat timing does, and the delay cells stay as margin for the chip's own
# hold uncertainty on these 32 long nets. The scan inputs have a quarter of the period at the port and far more
# inside the tile, so setup does not notice.
global_route -start_incremental
set touched {}
foreach pin [get_pins u_tile*/scan_in*] {
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  lappend touched $net
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name scan_hold -net_name scan_hold_net
}
puts "eco: [llength $touched] tile scan inputs delayed"

# Buffer every port that meets logic
# Each signal port gets a buffer of its own next to it, so that the outside drive and load see one cell and the
# block's logic sees the buffer. Repair had left 27 ports, most of the bus slave's inputs, straight on gates.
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
reroute_edits $block $touched {scan_hold* port_buffer*} eco

# Repair the last setup misses on the extracted routes
# The port buffer on drain_ready lies on the port's paths to the 128 drain_data registers, which the route stage
# left 0.8 ps from failing, and took 14 ps from them on top-14. Hold keeps the route stage's margin.
source flow/common/routed_constraints.tcl
repair_on_routes 3 10
source flow/common/route_check.tcl
