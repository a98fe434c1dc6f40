# Tile clock tree

source flow/common/stage_open.tcl
source flow/common/fast_scene.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Price clock wires as M5
# The platform's value for clock wires (51 ohm/um) is that of the lowest layers, while the
# tree's trunks run on M4 to M6 (19 ohm/um on M5).
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Move the spare flops onto a net of their own
# On the ungated branch they shared leaf buffers with the port registers and drew that branch out to
# ten levels across the tile. The tree builder keeps a dont_touch buffer, builds a subtree on its
# output and joins it to the tree where its latency fits, as it does with a clock gate. The new
# cells and nets are not named spare_*, which the spares check takes for spare cells.
set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm core_clk] getNet]
set spare_clock [odb::dbNet_create $block core_clk_spares]
$spare_clock setSigType CLOCK
set spare_root [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] clock_root_spares]
[$spare_root findITerm A] connect $clock_net
[$spare_root findITerm Y] connect $spare_clock
set spare_flops 0
foreach iterm [$clock_net getITerms] {
  if {[string match spare_*_flop_* [[$iterm getInst] getName]]} {
    $iterm disconnect
    $iterm connect $spare_clock
    incr spare_flops
  }
}
if {$spare_flops == 0} {
  error "no spare flop on core_clk"
}
set pin_box [[$block findBTerm core_clk] getBBox]
$spare_root setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2000}]
$spare_root setPlacementStatus PLACED
set_dont_touch [get_cells clock_root_spares]
detailed_placement
puts "spare clock: $spare_flops spare flops behind clock_root_spares"

# Build the tree through both clock gates
# Left to itself the tree builder took RVT buffers, and the insertion delay rose from about 230
# to 320 ps, so the tree is built from the SLVT buffers. Its skew limit counts a reserve for
# routing, which at 20 ps took the whole limit; at 40 ps the mean insertion fell from 228 to
# 205 ps at SS and the registers still spread over less than 35 ps.
set tree_buffers [lmap size {4f 6f 8 10 12f 16f 24} { string cat BUFx$size _ASAP7_75t_SL }]
clock_tree_synthesis -max_skew 40 -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL

# Build the spares' subtree again with a leaf at each cluster
# The builder's own subtree strung each leaf across several clusters, 60 to 100 um apart, and
# spread the spares over 6 ps at SS, more than the other registers' whole spread. With clusters
# of at most two sinks within 5 um its leaves serve one cluster each, and its skew fell to 2 ps.
clock_tree_synthesis -clk_nets core_clk_spares -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL \
  -sink_clustering_size 2 -sink_clustering_max_diameter 5
estimate_parasitics -placement
source flow/common/clock_report.tcl
puts [format "spare clock: the builder joined the spares' subtree at %s, %.1f ps at SS" \
  [[[$block findITerm clock_root_spares/A] getNet] getName] [pin_latency [get_pins clock_root_spares/A] core_clk slow]]

# Feed the spares' subtree from the clock port through a chain of its own
# The builder's join point lies some buffers down the ungated branch, and those buffers also lead
# to the port registers. The chain takes their place, so that the two branches share no cell, and
# grows until the spares reach the middle of the other registers' spread at SS. Its stages start
# as LVT BUFx4f, about 18 ps at SS and 10 ps at FF each.
set spread [other_spread core_clk]
set middle [expr {[tcl::mathop::+ {*}[dict get $spread slow]] / 2.0}]
set spare_pins [spare_pins core_clk]
unset_dont_touch [get_cells clock_root_spares]
set chain_net $clock_net
set chain {}
while {[llength $chain] < 20} {
  set link [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] clock_chain_spares[llength $chain]]
  set link_net [odb::dbNet_create $block core_clk_spares_chain[llength $chain]]
  $link_net setSigType CLOCK
  [$link findITerm A] connect $chain_net
  [$link findITerm Y] connect $link_net
  $link setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 4000}]
  $link setPlacementStatus PLACED
  lappend chain $link
  set chain_net $link_net
  [$block findITerm clock_root_spares/A] disconnect
  [$block findITerm clock_root_spares/A] connect $chain_net
  detailed_placement
  estimate_parasitics -placement
  set spares [lmap pin $spare_pins { pin_latency $pin core_clk slow }]
  if {[tcl::mathop::+ {*}$spares] / [llength $spares] >= $middle} {
    break
  }
}
puts "spare clock: [llength $chain] chain stages from the clock port"

# Connect the supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Balance the spares by the chain's cells
# The spares' leaves make their subtree slower at SS against FF than the main tree, so the chain
# needs cells of both kinds: the SLVT BUFx4f and BUFx6f are faster than LVT by 3.5 ps at SS and
# 1 ps at FF, and BUFx5 and BUFx8 in SLVT slower by 1 to 3 ps at both corners.
set masters {}
foreach size {3 4 4f 5 6f 8 12} {
  foreach flavour {SL L R} {
    lappend masters BUFx${size}_ASAP7_75t_$flavour
  }
}
set choices [dict create]
foreach link $chain {
  dict set choices $link $masters
}
set margin [balance_spares core_clk $choices $spread]
detailed_placement
estimate_parasitics -placement
foreach link $chain {
  set_dont_touch [get_cells [$link getName]]
}
set_dont_touch [get_cells clock_root_spares]
puts [format "spare clock: chain %s, the spares %.1f ps inside the other registers' spread" \
  [join [lmap link $chain { regsub {_ASAP7_75t} [[$link getMaster] getName] {} }] { }] \
  $margin]

# Clock the ungated registers later at SS
# The particle port's registers hang on the ungated branch, whose SLVT buffers with short wires
# brought them to the mean arrival at SS and FF alike, and their input paths then set both the
# tile's setup and its hold. The buffers that lead to them alone, to no clock gate and no spare,
# are taken in LVT, 3.5 ps slower a stage at SS and 1 ps at FF, which puts the port registers
# about 21 ps after the mean at SS and 6 ps after it at FF, inside the 30 ps that the clock-tree
# check allows.
set shared_cells [dict create]
set port_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set gate [string match ICG* $master]
  if {!$gate && (![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]])} continue
  set cells {}
  set iterm [$inst findITerm CLK]
  while {[set driver [[$iterm getNet] getFirstOutput]] ne "NULL" && $driver ne ""} {
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gate 1
      break
    }
    lappend cells $cell
    set iterm [$cell findITerm A]
  }
  foreach cell $cells {
    dict set [expr {$gate ? "shared_cells" : "port_cells"}] $cell 1
  }
}
set slowed 0
foreach cell [dict keys $port_cells] {
  if {[dict exists $shared_cells $cell]} continue
  $cell swapMaster [$db findMaster [regsub {_SL$} [[$cell getMaster] getName] _L]]
  incr slowed
}
puts "port branch: $slowed clock buffers of the ungated registers in LVT"

# Time the ports against the tree
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
set ::flow_scan_free 1
read_sdc $::env(SDC)
estimate_parasitics -placement
source flow/common/clock_report.tcl

# Repair setup at the slow corner and hold at the fast one
# The slices stay locked, so repairs leave their registers in place. Hold gets a margin of
# 12 ps: the tile's hold reads 4 to 6 ps worse when the top is timed flat, and sign-off's own
# extraction read the fast corner's hold 2 ps below the flow's figure.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose -report_file_name $reports/cts.check.rpt
estimate_parasitics -placement

# Reports
source flow/common/clock_report.tcl
source flow/common/timing_summary.tcl
source flow/common/slice_report.tcl

source flow/common/stage_save.tcl
