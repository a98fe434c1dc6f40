# Shapes of the changed area, for its picture

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Frame the cells of the changed nets
set names [split [string trim [exec cat $build/eco.changed.nets]] \n]
set nets {}
set marked [dict create]
set xs {}
set ys {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  lappend nets $net
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    dict set marked [[$iterm getInst] getName] 1
  }
}
set used [dict create]
foreach line [lrange [split [string trim [exec cat $build/reports/eco.spares.rpt]] \n] 1 end] {
  dict set used [lindex [split $line \t] 0] 1
}
set margin [expr {2 * $dbu}]
set x1 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set y1 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set x2 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set y2 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]

# Write the area, its cells and the changed nets' wires and vias
set out [open $build/change.shapes w]
puts $out "area\t$x1\t$y1\t$x2\t$y2\t$dbu"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[dict exists $used $name]} {
    set kind used_spare
  } elseif {[string match spare_* $name]} {
    set kind spare
  } elseif {[dict exists $marked $name]} {
    set kind edited
  } else {
    set kind cell
  }
  puts $out "$kind\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$inst getName]"
}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net $nets {
  if {[$net getWire] eq "NULL"} continue
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      puts $out "via\t$x\t$y\t$x\t$y\t[$net getName]"
    } else {
      puts $out "[[$shape getTechLayer] getName]\t[$shape xMin]\t[$shape yMin]\t[$shape xMax]\t[$shape yMax]\t[$net getName]"
    }
  }
}
close $out
puts "change picture: [llength $nets] nets, area [format {%.1f %.1f %.1f %.1f} [expr {$x1 / double($dbu)}] \
  [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]] um"
