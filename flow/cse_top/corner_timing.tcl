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
# .slack.tsv (worst and total negative slack) and .setup.rpt and .hold.rpt. With CORNER_HOLD_WINDOW set it also
# writes .hold_cells.tsv and .hold_paths.tsv, below.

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

# Hold paths through the inputs' hold cells
# Every hold cell in an input's fan-out cone is listed with its worst setup slack and its inputs, and every hold
# path through it within CORNER_HOLD_WINDOW ps of slack is written with the delays of the listed cells on it.
# Paths from registers are written too, since a cell that they share can only come off if they keep their hold.
if {[info exists ::env(CORNER_HOLD_WINDOW)]} {
  set window $::env(CORNER_HOLD_WINDOW)
  set cell_ports [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {core_clk fabric_clk}} continue
    foreach inst [get_fanout -from $port -flat -only_cells] {
      set cell [get_full_name $inst]
      if {[string match hold* $cell]} {
        dict lappend cell_ports $cell $name
      }
    }
  }
  set out [open $::env(CORNER_OUT).hold_cells.tsv w]
  foreach cell [lsort -dictionary [dict keys $cell_ports]] {
    set setup [get_property [get_pins -of_objects [get_cells $cell] -filter "direction == output"] slack_max]
    if {![string is double -strict $setup] || $setup > 1e6} {
      set setup 1e6
    }
    puts $out [join [list $cell [format %.4f $setup] {*}[lsort -dictionary -unique [dict get $cell_ports $cell]]] \t]
  }
  close $out

  set lines [dict create]
  foreach cell [lsort -dictionary [dict keys $cell_ports]] {
    set pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    foreach path [find_timing_paths -through $pin -path_delay min -group_path_count 100000 \
        -endpoint_path_count 4 -unique_paths_to_endpoint -slack_max $window] {
      set fields [list [format %.4f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
      dict for {other delay} [point_delays $path] {
        if {[dict exists $cell_ports $other]} {
          lappend fields "$other=[format %.4f $delay]"
        }
      }
      dict set lines [join $fields \t] 1
    }
  }
  set out [open $::env(CORNER_OUT).hold_paths.tsv w]
  foreach line [lsort [dict keys $lines]] {
    puts $out $line
  }
  close $out
  puts "corner timing: [dict size $cell_ports] hold cells behind the inputs, [dict size $lines] hold paths through them"
}

# Worst and total negative slack, and the worst paths
set out [open $::env(CORNER_OUT).slack.tsv w]
puts $out [format "setup\t%.4f\t%.4f" [worst_slack -max] [total_negative_slack -max]]
puts $out [format "hold\t%.4f\t%.4f" [worst_slack -min] [total_negative_slack -min]]
close $out
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 2 > $::env(CORNER_OUT).setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 2 > $::env(CORNER_OUT).hold.rpt
puts "corner timing: $::env(CORNER) corner of $::env(CORNER_SDC), $timed inputs timed"
