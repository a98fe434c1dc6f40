# Keep-out in the top's abstract

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set lef_path $views/$level.lef

# Find the keep-out: a hard placement blockage with routing obstructions over the same box
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set layers {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $corners} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  if {[llength $layers]} {
    lappend keepouts [list $corners $layers]
  }
}
if {[llength $keepouts] != 1} {
  error "abstract: found [llength $keepouts] keep-outs with routing obstructions, expected 1"
}
lassign [lindex $keepouts 0] keepout open_layers

# Open the implant layers too, since the blockage keeps every cell out
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "IMPLANT"} {
    lappend open_layers [$layer getName]
  }
}

# Subtract a cut from a rectangle, all in database units
proc rect_minus {rect cut} {
  lassign $rect x1 y1 x2 y2
  lassign $cut cx1 cy1 cx2 cy2
  if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
    return [list $rect]
  }
  set pieces {}
  set low [expr {max($y1, $cy1)}]
  set high [expr {min($y2, $cy2)}]
  if {$cy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $cy1] }
  if {$cy2 < $y2} { lappend pieces [list $x1 $cy2 $x2 $y2] }
  if {$cx1 > $x1} { lappend pieces [list $x1 $low $cx1 $high] }
  if {$cx2 < $x2} { lappend pieces [list $cx2 $low $x2 $high] }
  return $pieces
}

proc rect_line {rect} {
  global dbu
  lassign $rect x1 y1 x2 y2
  format "     RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]
}

# Cut the keep-out out of the bloated obstructions
# The writer bloats each layer past the outline (27 nm at the rails). Where the keep-out meets the outline, the cut
# runs on through that margin, so that the monitor's wires can leave across the edge.
lassign $keepout kx1 ky1 kx2 ky2
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set far [expr {1000 * $dbu}]
set cut [list \
  [expr {$kx1 <= [$die xMin] ? $kx1 - $far : $kx1}] [expr {$ky1 <= [$die yMin] ? $ky1 - $far : $ky1}] \
  [expr {$kx2 >= [$die xMax] ? $kx2 + $far : $kx2}] [expr {$ky2 >= [$die yMax] ? $ky2 + $far : $ky2}]]

set handle [open $lef_path]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set output {}
set in_obs 0
set layer ""
set cut_rects 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {!$in_obs} {
    if {$words eq "OBS"} {
      set in_obs 1
    }
    lappend output $line
    continue
  }
  if {[lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
  } elseif {$words eq "END"} {
    # Write OVERLAP last: a reader whose technology lacks the layer (ASAP7 has it commented out) warns, and
    # OpenROAD then drops every shape that follows it in the OBS.
    lappend output "    LAYER OVERLAP ;"
    foreach piece [rect_minus $die_box $keepout] {
      lappend output [rect_line $piece]
    }
    set in_obs 0
  } elseif {$layer in $open_layers} {
    if {[lindex $words 0] ne "RECT" || [llength $words] != 6} {
      error "abstract: cannot cut this line of layer $layer: $line"
    }
    set rect {}
    foreach value [lrange $words 1 4] {
      lappend rect [expr {round($value * $dbu)}]
    }
    foreach piece [rect_minus $rect $cut] {
      lappend output [rect_line $piece]
    }
    incr cut_rects
    continue
  }
  lappend output $line
}
if {$cut_rects == 0} {
  error "abstract: no obstruction of [join $open_layers {, }] found in $lef_path"
}

set handle [open $lef_path.new w]
puts $handle [join $output "\n"]
close $handle
file rename -force $lef_path.new $lef_path
puts [format "abstract: keep-out %.3f %.3f %.3f %.3f open on %s, and the OVERLAP outline notched there" \
  {*}[lmap value $keepout {expr {$value / double($dbu)}}] [join $open_layers " "]]
