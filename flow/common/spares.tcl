# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Cluster mix, as name, cell and count
set spare_mix {
  nand2 NAND2x1 2
  nor2  NOR2x1  2
  inv1  INVx1   2
  inv2  INVx2   1
  buf2  BUFx2   1
  buf4  BUFx4   1
  ao22  AO22x1  2
  oa22  OA22x2  1
  xor2  XOR2x1  1
  flop  SDFHx1  2
}

# Clusters are placed so that every cell lies within this reach of a cluster's centre. It is kept
# below the 20 um that the spares check allows, because repair and legalization still move cells.
set spare_reach 17.5
set spare_row_width 2.7
set spare_rows 3
set slice_margin 0.54
set macro_halo_x 3.0
set macro_halo_y 0.54

proc dbu_of {value} {
  global dbu
  expr {round($value * $dbu)}
}

# Read the rows and the obstacles in them
set spare_site [[lindex [$block getRows] 0] getSite]
set spare_site_w [$spare_site getWidth]
set spare_row_h [$spare_site getHeight]
set spare_core [$block getCoreArea]
set spare_core_y [tcl::mathfunc::min {*}[lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $spare_core_y) / $spare_row_h}]
  dict lappend row_spans $index [list [$box xMin] [$box xMax] [$row getOrient]]
}

set obstacles {}
set macro_boxes {}
set fixed_in_row [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set halo_x [dbu_of $macro_halo_x]
    set halo_y [dbu_of $macro_halo_y]
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    lappend macro_boxes [lindex $obstacles end]
  } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $spare_row_h} {
      dict lappend fixed_in_row [expr {($y - $spare_core_y) / $spare_row_h}] [list [$box xMin] [$box xMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![$blockage isSoft]} {
    lappend macro_boxes [lindex $obstacles end]
  }
}

# Keep clear of the register slices
# The slice plan gives each register's column. Columns of one block share their rows, so they are
# merged into one box per block row range before the margin is added.
set slice_plan $build/slices.tsv
if {[file exists $slice_plan]} {
  set bands [dict create]
  foreach line [lrange [split [string trim [exec cat $slice_plan]] "\n"] 1 end] {
    lassign [split $line "\t"] name x0 y0 x1 y1
    dict lappend bands [list $y0 $y1] [list $x0 $x1]
  }
  set slice_boxes 0
  dict for {band spans} $bands {
    lassign $band y0 y1
    set spans [lsort -real -index 0 $spans]
    lassign [lindex $spans 0] left right
    foreach span [concat [lrange $spans 1 end] {{1e9 1e9}}] {
      lassign $span x0 x1
      if {$x0 > $right + 0.01} {
        lappend obstacles [list [dbu_of [expr {$left - $slice_margin}]] [dbu_of [expr {$y0 - $slice_margin}]] \
          [dbu_of [expr {$right + $slice_margin}]] [dbu_of [expr {$y1 + $slice_margin}]]]
        incr slice_boxes
        set left $x0
      }
      set right [expr {max($right, $x1)}]
    }
  }
  puts "spares: $slice_boxes slice boxes kept clear"
}

# Size the cluster footprint
# The cells are packed widest first into rows of the footprint's width.
set footprint_w [expr {[dbu_of $spare_row_width] / $spare_site_w * $spare_site_w}]
set footprint_h [expr {$spare_rows * $spare_row_h}]

proc free_footprint {x y width height} {
  global spare_row_h spare_core_y row_spans fixed_in_row obstacles spare_core
  set x2 [expr {$x + $width}]
  set y2 [expr {$y + $height}]
  if {$x < [$spare_core xMin] || $x2 > [$spare_core xMax] || $y < [$spare_core yMin] || $y2 > [$spare_core yMax]} {
    return 0
  }
  foreach box $obstacles {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
      return 0
    }
  }
  set first [expr {($y - $spare_core_y) / $spare_row_h}]
  for {set index $first} {$index < $first + ($height / $spare_row_h)} {incr index} {
    set inside 0
    foreach span [expr {[dict exists $row_spans $index] ? [dict get $row_spans $index] : {}}] {
      lassign $span sx1 sx2
      if {$x >= $sx1 && $x2 <= $sx2} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    foreach span [expr {[dict exists $fixed_in_row $index] ? [dict get $fixed_in_row $index] : {}}] {
      lassign $span fx1 fx2
      if {$x < $fx2 && $x2 > $fx1} {
        return 0
      }
    }
  }
  return 1
}

# Find the free footprint nearest a point, searching outward ring by ring
# The point is the footprint's centre; the search stops at 40 um and returns the lower-left corner.
proc find_footprint {cx cy {width ""} {height ""}} {
  global footprint_w footprint_h spare_site_w spare_row_h spare_core_y spare_core
  if {$width eq ""} {
    set width $footprint_w
    set height $footprint_h
  }
  set x0 [expr {$cx - $width / 2}]
  set y0 [expr {$cy - $height / 2}]
  set x0 [expr {[$spare_core xMin] + round(double($x0 - [$spare_core xMin]) / $spare_site_w) * $spare_site_w}]
  set y0 [expr {$spare_core_y + round(double($y0 - $spare_core_y) / $spare_row_h) * $spare_row_h}]
  set x_step [expr {4 * $spare_site_w}]
  for {set ring 0} {$ring * $spare_row_h < [dbu_of 40.0]} {incr ring} {
    set best {}
    set best_distance {}
    set reach_x [expr {int(ceil($ring * $spare_row_h / double($x_step)))}]
    for {set dy -$ring} {$dy <= $ring} {incr dy} {
      for {set dx -$reach_x} {$dx <= $reach_x} {incr dx} {
        if {abs($dy) != $ring && abs($dx) != $reach_x} continue
        set x [expr {$x0 + $dx * $x_step}]
        set y [expr {$y0 + $dy * $spare_row_h}]
        set distance [expr {hypot($dx * $x_step, $dy * $spare_row_h)}]
        if {$best_distance ne "" && $distance >= $best_distance} continue
        if {[free_footprint $x $y $width $height]} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return {}
}

# Collect the cells that the clusters must reach
# Global placement leaves some cells in the pin channels between the SRAMs, where no row runs. They
# are left out here, because legalization moves them into the channels, which the clusters reach.
set spare_targets {}
set flavour_cells {}
set off_rows 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside 0
  foreach area $macro_boxes {
    lassign $area x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set inside 1
      break
    }
  }
  if {$inside} {
    incr off_rows
  } else {
    lappend spare_targets [list $x $y]
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    lappend flavour_cells [list $x $y $flavour]
  }
}

# Take the flavour that most cells within 10 um have
proc local_flavour {cx cy} {
  global flavour_cells
  set counts [dict create L 0 R 0 SL 0]
  set radius [dbu_of 10.0]
  foreach cell $flavour_cells {
    lassign $cell x y flavour
    if {abs($x - $cx) < $radius && abs($y - $cy) < $radius} {
      dict incr counts $flavour
    }
  }
  set best R
  dict for {flavour count} $counts {
    if {$count > [dict get $counts $best]} {
      set best $flavour
    }
  }
  return $best
}

# Row orientation at a height
proc row_orient {y} {
  global row_spans spare_row_h spare_core_y
  lindex [dict get $row_spans [expr {($y - $spare_core_y) / $spare_row_h}]] 0 2
}

# Keep later clusters off a footprint
proc block_footprint {x y} {
  global obstacles footprint_w footprint_h spare_site_w spare_row_h
  lappend obstacles [list [expr {$x - 2 * $spare_site_w}] [expr {$y - $spare_row_h}] [expr {$x + $footprint_w + 2 * $spare_site_w}] \
    [expr {$y + $footprint_h + $spare_row_h}]]
}

# Build one cluster at a footprint
# Every spare is locked, and gates and tie cells are kept from every repair. The flops are not
# dont_touch, because such a flop stops the tree builder. Left free to move, a flop was pulled by
# placement improvement 67 um away toward its neighbours in the chain.
set scan_enable [[$block findBTerm scan_en] getNet]
set clusters {}
set spare_flops {}
proc build_cluster {name corner clock} {
  global block db spare_mix footprint_w spare_row_h clusters spare_flops scan_enable
  lassign $corner x y
  set flavour [local_flavour [expr {$x + $footprint_w / 2}] [expr {$y + $spare_row_h}]]

  set cells {}
  foreach {kind cell count} $spare_mix {
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list "spare_${name}_${kind}_$n" ${cell}_ASAP7_75t_$flavour]
    }
  }
  lappend cells [list "spare_${name}_tie" TIELOx1_ASAP7_75t_$flavour]

  # Create the cells and tie their inputs
  set tie_net [odb::dbNet_create $block "spare_${name}_tie_net"]
  set placed {}
  foreach entry $cells {
    lassign $entry inst_name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    if {[string match *_tie $inst_name]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      }
    } elseif {[string match SDFH* $master_name]} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
      lappend spare_flops $inst
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          $iterm connect $tie_net
        }
      }
    }
    if {![string match SDFH* $master_name]} {
      $inst setDoNotTouch 1
    }
    lappend placed [list $inst [$master getWidth]]
  }
  $tie_net setDoNotTouch 1

  # Pack the cells widest first into the footprint's rows
  set cursors [lrepeat [expr {$::footprint_h / $spare_row_h}] 0]
  foreach entry [lsort -integer -decreasing -index 1 $placed] {
    lassign $entry inst width
    for {set row 0} {$row < [llength $cursors]} {incr row} {
      if {[lindex $cursors $row] + $width <= $footprint_w} break
    }
    if {$row == [llength $cursors]} {
      error "spares: cluster $name does not fit its footprint"
    }
    set cell_y [expr {$y + $row * $spare_row_h}]
    $inst setOrient [row_orient $cell_y]
    $inst setLocation [expr {$x + [lindex $cursors $row]}] $cell_y
    $inst setPlacementStatus LOCKED
    lset cursors $row [expr {[lindex $cursors $row] + $width}]
  }
  lappend clusters [list $name [expr {$x + $footprint_w / 2}] [expr {$y + $::footprint_h / 2}]]
  block_footprint $x $y
}

# Place a cluster as near a point as the free rows allow
proc place_cluster {name x y {clock core_clk}} {
  set corner [find_footprint $x $y]
  if {$corner eq ""} {
    puts "spares: no room for cluster $name near [format {%.1f %.1f} [expr {$x / 1000.0}] [expr {$y / 1000.0}]]"
    return 0
  }
  build_cluster $name $corner $clock
  return 1
}

# Count clusters that reach every cell of a channel of this length and height
proc channel_count {length height} {
  global spare_reach
  set pitch [expr {2 * sqrt($spare_reach ** 2 - ([um_of $height] / 2) ** 2)}]
  expr {int(ceil([um_of $length] / $pitch))}
}

proc um_of {value} {
  global dbu
  expr {$value / double($dbu)}
}

# Seed the clusters that the plan names
set die [$block getDieArea]
if {$level eq "cse_tile"} {
  # Put one cluster by the spare pins, at the east edge below the pin edge
  set pin_box [[$block findBTerm "spare_in\[0\]"] getBBox]
  place_cluster pins [expr {[$pin_box xMin] - [dbu_of 3.0]}] [expr {[$pin_box yMin] - [dbu_of 1.0]}]
} else {
  source flow/cse_top/middle_channel.tcl
  lassign [middle_channel_edges $block] south_top north_bottom
  set middle_y [expr {($south_top + $north_bottom) / 2}]

  # Find each tile's SRAM row, the one that faces its pin edge within the tile's width
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend srams $inst
    }
  }
  foreach inst [$block getInsts] {
    if {![regexp {^u_tile(\d+)$} [$inst getName] -> tile]} continue
    set tile_box [$inst getBBox]
    set north [expr {[$inst getOrient] eq "R0"}]
    set row {}
    set gap {}
    foreach sram $srams {
      set box [$sram getBBox]
      if {[$box xMin] < [$tile_box xMin] || [$box xMax] > [$tile_box xMax]} continue
      set distance [expr {$north ? [$box yMin] - [$tile_box yMax] : [$tile_box yMin] - [$box yMax]}]
      if {$distance < 0 || ($gap ne "" && $distance > $gap)} continue
      if {$gap eq "" || $distance < $gap} {
        set row {}
        set gap $distance
      }
      lappend row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    set row [lsort -integer -index 0 $row]
    if {[llength $row] != 9} {
      error "spares: tile $tile faces [llength $row] SRAMs, not 9"
    }
    if {$north} {
      set channel_y [expr {([$tile_box yMax] + [lindex $row 0 2]) / 2}]
    } else {
      set channel_y [expr {([$tile_box yMin] + [lindex $row 0 3]) / 2}]
    }

    # Spread clusters along the slot channel, so that the SRAM groups of three each have one beside them
    set channel_h [expr {$north ? [lindex $row 0 2] - [$tile_box yMax] : [$tile_box yMin] - [lindex $row 0 3]}]
    set count [channel_count [$tile_box dx] $channel_h]
    for {set n 0} {$n < $count} {incr n} {
      set x [expr {[$tile_box xMin] + ($n + 0.5) * [$tile_box dx] / $count}]
      place_cluster tile$tile[string index abcdefgh $n] $x $channel_y
    }

    # Put a cluster east of the SRAM row, at its middle, for the cells that legalization packs against its end
    set x [expr {[lindex $row end 1] + [dbu_of $macro_halo_x] + [dbu_of [expr {$spare_reach / 2}]]}]
    place_cluster tile${tile}east $x [expr {([lindex $row 0 2] + [lindex $row 0 3]) / 2}]

    # Tie each of the tile's spare inputs from a cell of its own by its spare pins
    # One tie net for both pins would join the tile's two pin nets into one net of the flat view,
    # whose parasitics then come twice.
    set tie_y [expr {$north ? [$tile_box yMax] + $spare_row_h / 2 : [$tile_box yMin] - $spare_row_h / 2}]
    set tie_x [expr {[$tile_box xMax] - [dbu_of 2.0]}]
    set flavour [local_flavour $tie_x $tie_y]
    foreach bit {0 1} {
      set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$flavour] spare_tile${tile}_tie$bit]
      set tie_net [odb::dbNet_create $block spare_tile${tile}_tie${bit}_net]
      [$tie findITerm L] connect $tie_net
      set iterm [$inst findITerm "spare_in\[$bit\]"]
      $iterm disconnect
      $iterm connect $tie_net
      set tie_w [[$tie getMaster] getWidth]
      lassign [find_footprint $tie_x $tie_y $tie_w $spare_row_h] x y
      $tie setOrient [row_orient $y]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      lappend obstacles [list $x $y [expr {$x + $tie_w}] [expr {$y + $spare_row_h}]]
      $tie setDoNotTouch 1
      $tie_net setDoNotTouch 1
    }
  }

  # Spread clusters along the middle channel, the end ones at the input block and the drain output
  set count [channel_count [$die dx] [expr {$north_bottom - $south_top}]]
  for {set n 0} {$n < $count} {incr n} {
    set name [expr {$n == 0 ? "west" : $n == $count - 1 ? "east" : [format mid%02d $n]}]
    place_cluster $name [expr {[$die xMin] + ($n + 0.5) * [$die dx] / $count}] $middle_y
  }

  # Spread clusters along the south strip as well
  # Repair strings buffers along the strip's long nets from the bus slave and the clock and scan ports after the
  # clusters are placed, where no cell stood before. On one build such a buffer lay 28.2 um from every cluster.
  set strip_top [$die yMax]
  foreach inst [$block getInsts] {
    if {[regexp {^u_tile\d+$} [$inst getName]]} {
      set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
    }
  }
  set count [channel_count [$die dx] [expr {$strip_top - [$die yMin]}]]
  for {set n 0} {$n < $count} {incr n} {
    place_cluster [format south%02d $n] [expr {[$die xMin] + ($n + 0.5) * [$die dx] / $count}] \
      [expr {([$die yMin] + $strip_top) / 2}]
  }

  # Spread clusters along the north strip too, beside the keep-out
  # The tree builder puts buffers of the top's clock in the strip above the north tiles after the clusters are placed.
  # On base revision 1's integration build one lay 21.2 um from every cluster.
  set strip_bottom [$die yMin]
  foreach inst [$block getInsts] {
    if {[regexp {^u_tile\d+$} [$inst getName]]} {
      set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
    }
  }
  set count [channel_count [$die dx] [expr {[$die yMax] - $strip_bottom}]]
  for {set n 0} {$n < $count} {incr n} {
    place_cluster [format north%02d $n] [expr {[$die xMin] + ($n + 0.5) * [$die dx] / $count}] \
      [expr {($strip_bottom + [$die yMax]) / 2}]
  }

  # Put a cluster at the bus slave, at the centre of the registers that fabric_clk drives, with flops on that clock
  set sum_x 0
  set sum_y 0
  set fabric [[[$block findBTerm fabric_clk] getNet] getITerms]
  foreach iterm $fabric {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  place_cluster ahb [expr {$sum_x / [llength $fabric]}] [expr {$sum_y / [llength $fabric]}] fabric_clk
}

# Add clusters until every cell is within reach
# The cell left uncovered that lies highest, then furthest west, is taken in turn, and a cluster goes
# to the mean of the uncovered cells within reach of it.
proc uncovered {cells from} {
  global spare_reach clusters
  set reach [dbu_of $spare_reach]
  set left {}
  foreach cell $cells {
    lassign $cell x y
    set near 0
    foreach cluster [lrange $clusters $from end] {
      lassign $cluster name cx cy
      if {hypot($x - $cx, $y - $cy) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend left $cell
    }
  }
  return $left
}

set left [lsort -integer -decreasing -index 1 [lsort -integer -index 0 [uncovered $spare_targets 0]]]
set count 0
set reach [dbu_of $spare_reach]
while {[llength $left]} {
  lassign [lindex $left 0] x y
  set sum_x 0
  set sum_y 0
  set near 0
  foreach cell $left {
    lassign $cell cx cy
    if {hypot($x - $cx, $y - $cy) <= $reach} {
      incr sum_x $cx
      incr sum_y $cy
      incr near
    }
  }
  set before [llength $clusters]
  place_cluster [format c%02d $count] [expr {$sum_x / $near}] [expr {$sum_y / $near}]
  incr count
  set rest [uncovered $left $before]
  if {[llength $rest] && [lindex $rest 0] eq [lindex $left 0]} {
    set rest [lrange $rest 1 end]
  }
  set left $rest
}
set unreached [llength [uncovered $spare_targets 0]]

set spare_cells [expr {[llength $clusters] * ([tcl::mathop::+ {*}[lmap {kind cell count} $spare_mix { set count }]] + 1)}]
puts "spares: [llength $clusters] clusters, $spare_cells cells, [llength $spare_flops] flops,\
  $unreached cells out of reach, $off_rows cells off the rows left out"
