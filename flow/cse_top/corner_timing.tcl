# Timing of one mode at one corner, in a session of its own

# The sign-off times each mode and corner in a session of its own, and the constraints choose each port budget's
# reference register as the one nearest the mean clock arrival at every corner of the session. With both corners
# in one session that register is a compromise between them, and on top-56 it read the particle inputs' hold at
# FF 0.22 ps below the sign-off. The ECO stage therefore reads its input hold figures and its verdict from
# sessions like this one, run beside it on the layout that it writes.
#
# Variables: CORNER_DEF and CORNER_SPEF (the layout and its parasitics), CORNER (slow or fast), CORNER_SDC,
# CORNER_SCAN_FREE (1 for the flow's scan-free reading of the functional mode) and CORNER_OUT, the prefix of
# the files written: .inputs.tsv (each input's worst hold slack and the delays of its hold cells on that path),
# .slack.tsv (worst and total negative slack) and .setup.rpt and .hold.rpt.

if {$::env(CORNER) eq "fast"} {
  set libraries [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)]
} elseif {$::env(CORNER) eq "slow"} {
  set libraries [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)]
} else {
  error "CORNER is $::env(CORNER), not slow or fast"
}
foreach lib $libraries {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CORNER_DEF)
set block [ord::get_db_block]
source flow/cse_top/hold_chains.tcl

# Constraints on the extracted wires
# The parasitics are read before the constraints, so that the reference register is chosen on them, and again
# after, since a load that the constraints set is timed only once they are read again.
set ::clock_tree_built 1
if {$::env(CORNER_SCAN_FREE)} {
  set ::flow_scan_free 1
}
read_spef $::env(CORNER_SPEF)
read_sdc $::env(CORNER_SDC)
read_spef $::env(CORNER_SPEF)

# Each input's worst hold path and the delays of its hold cells on it
set out [open $::env(CORNER_OUT).inputs.tsv w]
set timed 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {core_clk fabric_clk}} continue
  set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if {![llength $paths]} continue
  set path [lindex $paths 0]
  set chain [lmap inst [hold_chain $block $name] { $inst getName }]
  set delays [point_delays $path]
  set cells {}
  foreach cell [lrange $chain 1 end] {
    if {[dict exists $delays $cell]} {
      lappend cells "$cell=[format %.4f [dict get $delays $cell]]"
    }
  }
  puts $out [join [list $name [format %.4f [get_property $path slack]] [llength $chain] {*}$cells] \t]
  incr timed
}
close $out

# Worst and total negative slack, and the worst paths
set out [open $::env(CORNER_OUT).slack.tsv w]
puts $out [format "setup\t%.4f\t%.4f" [worst_slack -max] [total_negative_slack -max]]
puts $out [format "hold\t%.4f\t%.4f" [worst_slack -min] [total_negative_slack -min]]
close $out
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 2 > $::env(CORNER_OUT).setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 2 > $::env(CORNER_OUT).hold.rpt
puts "corner timing: $::env(CORNER) corner of $::env(CORNER_SDC), $timed inputs timed"
