# Slice report

set block [ord::get_db_block]

# Index the registers by their RTL names
set by_name [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  dict set by_name $name $inst
}

# Measure each register's centre against its column
set plan [open $build/slices.tsv r]
gets $plan
set count 0
set outside 0
set missing 0
set worst 0.0
set report [open $reports/$stage.slices.rpt w]
puts $report "register\tdistance_um"
while {[gets $plan line] >= 0} {
  lassign [split $line \t] name x0 y0 x1 y1
  incr count
  if {![dict exists $by_name $name]} {
    puts $report "$name\tmissing"
    incr missing
    continue
  }
  set box [[dict get $by_name $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set dx [expr {max(0.0, $x0 - $x, $x - $x1)}]
  set dy [expr {max(0.0, $y0 - $y, $y - $y1)}]
  set distance [expr {hypot($dx, $dy)}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > 0.0} {
    incr outside
  }
  puts $report [format "%s\t%.3f" $name $distance]
}
close $plan
close $report

set summary [format "slices: %d registers, %d outside their columns, %d missing, worst %.3f um" $count $outside $missing $worst]
puts $summary
if {$outside || $missing} {
  error $summary
}
