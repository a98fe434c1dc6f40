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

# Read the constraints again on the global routes
# The stage read them at its start, before any wire, so the port budgets counted from a register
# chosen on wireless timing, where the sign-off chooses it on extracted wires. With the spares on
# a branch of their own the stage then stopped on -5.7 ps of setup at gap_count[2], which read
# +3.8 ps once the register was chosen again here.
read_sdc $::env(SDC)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup
# Hold gets 12.5 ps here, 0.5 ps above the tree stage's margin: with the port registers clocked
# later at SS, 12 ps left a scan hop in the front end at +10.0 ps at sign-off, and 13 ps cost the
# particle inputs 6 ps of setup.
repair_timing -hold -hold_margin 12.5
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

# Balance the spare flops on the extracted wires
# The tree stage balanced them on wires estimated from placement, which put their own spread at
# 2 ps where the routed wires give 5 to 6. Only flavours change here, so every cell keeps its
# footprint and pins and the wires stay valid. Extraction leaves the wires as they are (the DEF
# written after it is the same as the stage's), so the stage is saved again behind the swaps.
set block [ord::get_db_block]
set choices [dict create]
foreach pin [spare_pins core_clk] {
  set net [[$block findITerm [get_full_name $pin]] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && $driver ne ""} {
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    dict set choices $inst [lmap flavour {SL L R} { regsub {_(SL|L|R)$} $name _$flavour }]
    set net [[$inst findITerm A] getNet]
  }
}
set before [lmap inst [dict keys $choices] { [$inst getMaster] getName }]
set kept [lmap inst [dict keys $choices] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
foreach inst $kept {
  unset_dont_touch [get_cells [$inst getName]]
}
set spread [other_spread core_clk]
set margin [spare_margin core_clk [spare_pins core_clk] $spread]
puts [format "spare clock: %.1f ps inside the other registers' spread on the extracted wires, %.1f ps after balancing" \
  $margin [balance_spares core_clk $choices $spread]]
foreach inst $kept {
  set_dont_touch [get_cells [$inst getName]]
}
set swapped 0
foreach inst [dict keys $choices] name $before {
  if {[[$inst getMaster] getName] ne $name} {
    puts "spare clock: [$inst getName] from $name to [[$inst getMaster] getName]"
    incr swapped
  }
}
if {$swapped} {
  source flow/common/clock_report.tcl
  source flow/common/timing_summary.tcl
  set summary [open $reports/$stage.summary.rpt a]
  puts $summary "router violations $violations, wiring faults $wiring_faults"
  close $summary
  source flow/common/stage_save.tcl
}
