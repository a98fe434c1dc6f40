# Stage summary at both corners

report_checks -path_delay max -scene slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/$stage.setup.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -digits 1 > $reports/$stage.hold.rpt
report_path_causes $reports/$stage.failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.rpt
report_design_area > $reports/$stage.area.rpt

set summary [open $reports/$stage.summary.rpt w]
foreach scene {slow fast} {
  puts $summary [format "%s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
if {[info exists session_figures]} {
  dict for {session figures} $session_figures {
    puts $summary [format "%s in a session of its own: setup wns %.1f ps, hold wns %.1f ps" $session \
      [dict get $figures setup] [dict get $figures hold]]
  }
}
set cells 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match {BUF*} [$master getName]]} {
    incr buffers
  }
}
puts $summary "cells $cells, buffers $buffers"
puts $summary [string trim [exec cat $reports/$stage.area.rpt]]
if {[info exists clock_summary]} {
  puts $summary [join $clock_summary \n]
}
close $summary
puts [exec cat $reports/$stage.summary.rpt]
source flow/common/stage_checks.tcl
