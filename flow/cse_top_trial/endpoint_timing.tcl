# Endpoint slacks of one mode at one corner

# Time the layout as the ECO stage does
source flow/cse_top/corner_timing.tcl

# List every endpoint's worst slack, and the endpoints of paths through the changed nets
set changed_nets {}
foreach name [split [string trim [exec cat $::env(CORNER_NETS)]] \n] {
  set net [get_nets -quiet $name]
  if {[llength $net]} {
    lappend changed_nets $net
  }
}
foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 5 \
    > $::env(CORNER_OUT).$check.endpoints.rpt
  report_checks -path_delay $delay -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 5 \
    -through $changed_nets > $::env(CORNER_OUT).$check.through.rpt
}
puts "endpoint timing: $::env(CORNER) corner of $::env(CORNER_SDC), [llength $changed_nets] changed nets found"
