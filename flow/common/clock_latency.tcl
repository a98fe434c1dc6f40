# Clock latency procedures

# Measure clock latencies
# The latency of a pin is taken midway between its early and late arrival, so that the derates
# do not count as skew. Clock gates are reported apart, since they sit high in the tree.
proc pin_latency {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Registers are the cells of the rows; macros (SRAMs and hardened blocks) are reported apart, since
# a block's pin is not where its registers are clocked.
proc clock_latencies {clock scene {kind registers}} {
  set block [ord::get_db_block]
  set latencies {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock] != ($kind eq "macros")} continue
    set latency [pin_latency $pin $clock $scene]
    if {$latency ne ""} {
      lappend latencies [list [get_full_name $pin] $latency]
    }
  }
  return $latencies
}
