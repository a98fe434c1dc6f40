# Synthesis of one level

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set reports $out_dir/reports
set_thread_count $::env(THREADS)

# Read the slow corner
# LVT comes first, so that it gives the units and the base flavour. RVT and SLVT are mixed in
# by timing. Macro views come last.
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Bar cells that the flow can't carry
# Every flop must have a scan twin for the swap after the floorplan: DFFHQNx1-x3 become
# SDFHx1-x3, while DFFHQx4 and DFFLQx4 have a Q pin and no twin. Scan flops, latches and
# clock gates come only from the scan swap or from the RTL's own instances; synthesis infers
# no clock gates.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQx4_* DFFLQN*
  SDF* DHL* DLL*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep registers as written
# Sign-off pairs registers by name with the RTL, so none may be dropped, joined or stored
# inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  read_rtl -parameter $parameter
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

# Read the constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Aim 5% under the period
# The scan swap after synthesis gives every flop a slower clock-to-output and a longer setup,
# and placed wires add to that: the multiplier's rounding stage met at synthesis and missed
# by up to 66 ps after placement.
set_layout_estimate -figures {aim 0.95}

synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

# Report cells, flavours and timing
report_results > $reports/synth.results.rpt
report_cell_usage -flat > $reports/synth.cells.rpt
report_estimate > $reports/synth.estimate.rpt
report_checks -path_count 20 > $reports/synth.timing.rpt

set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt_pct [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set report [open $reports/synth.flavours.rpt w]
puts $report [format "cells %d lvt %d rvt %d slvt %d other %d slvt_pct %.1f" $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts other] $slvt_pct]
close $report
puts [format "SLVT share %.1f%% of %d cells" $slvt_pct $total]
if {$slvt_pct > 25.0} {
  error "SLVT share $slvt_pct% is over the limit of 25%"
}
