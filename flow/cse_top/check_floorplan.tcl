# Top floorplan check

# Read the layout named by the caller
source flow/common/floorplan_check.tcl

# Targets
set util_low 61.0
set util_high 66.0
set channel_max 12.0
set pin_group 11.36
set sram_pin_channel 3.0
set keepout_size 24.0
set keepout_center 0.40
set signal_top_layer M7

# Sort the macros
set tiles [dict create]
set srams [dict create]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[regexp {^u_tile(\d+)$} [$inst getName] -> tile]} {
      dict set tiles $tile $inst
    } elseif {[$master getName] eq "fakeregfile_128x64"} {
      set indices [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]]
      set slot [lindex $indices 1]
      set position [expr {[regexp -nocase {feeder} [$inst getName]] ? 0 : 1 + [lindex $indices 3]}]
      dict set srams $slot $position $inst
    }
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
judge macros [expr {[dict size $tiles] == 8 && [dict size $srams] == 8}] \
  "[dict size $tiles] tiles, SRAMs in [dict size $srams] slots"

# Utilization of cells and macros over the core
set core [$block getCoreArea]
set util [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
judge utilization [expr {$util >= $util_low && $util <= $util_high}] \
  [format "%.1f%% (%.0f um2 cells, %.0f um2 macros), allowed %.0f to %.0f%%" $util $cell_area $macro_area $util_low $util_high]
judge aspect 1 [format "%.3f x %.3f um, %.2f:1" $die_w $die_h [expr {$die_w / $die_h}]]

# Macro orientations and slot positions
set bad {}
dict for {tile inst} $tiles {
  set want [expr {$tile < 4 ? "MX" : "R0"}]
  if {[$inst getOrient] ne $want} {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
  set tile_x([expr {$tile % 4}],[expr {$tile < 4}]) [um [[$inst getBBox] xMin]]
}
dict for {slot row} $srams {
  set want [expr {$slot < 4 ? "MX" : "R0"}]
  dict for {position inst} $row {
    if {[$inst getOrient] ne $want} {
      lappend bad "[$inst getName] [$inst getOrient]"
    }
    set x [um [[$inst getBBox] xMin]]
    # The floorplan snaps each SRAM to within half an M5 pitch of its place on the pin group.
    set expect [expr {$tile_x([expr {$slot % 4}],[expr {$slot < 4}]) + $position * $pin_group + $sram_pin_channel}]
    if {abs($x - $expect) > 0.0241} {
      lappend bad "[$inst getName] at x $x, not $expect"
    }
  }
}
judge orientation [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad "; "] : "tiles and SRAMs MX in the north row, R0 in the south row, SRAMs on their pin groups"}]

# Channels: facing edges of two macros with nothing between them, over a run at least twice the gap
# Side by side macros of one height whose gaps are channels themselves join into a row first, so that the channel
# between a tile and its SRAM row is measured as one.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set rows {}
set current {}
foreach box [lsort -real -index 2 [lsort -real -index 4 [lsort -real -index 1 $boxes]]] {
  lassign $box name x1 y1 x2 y2
  if {[llength $current] && abs([lindex $current 2] - $y1) < 0.001 && abs([lindex $current 4] - $y2) < 0.001 \
      && $x1 - [lindex $current 3] <= $channel_max} {
    lset current 3 [expr {max([lindex $current 3], $x2)}]
  } else {
    if {[llength $current]} {
      lappend rows $current
    }
    set current $box
  }
}
lappend rows $current

proc gaps {boxes direction} {
  global channel_max
  set found {}
  foreach a $boxes {
    lassign $a name ax1 ay1 ax2 ay2
    foreach b $boxes {
      lassign $b other bx1 by1 bx2 by2
      if {$direction eq "east"} {
        set gap [expr {$bx1 - $ax2}]
        set run [expr {min($ay2, $by2) - max($ay1, $by1)}]
        set span [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
      } else {
        set gap [expr {$by1 - $ay2}]
        set run [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
        set span [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
      }
      if {$gap <= 0.001 || $run <= 0.001} continue
      lassign $span sx1 sy1 sx2 sy2
      set between 0
      foreach c $boxes {
        lassign $c third cx1 cy1 cx2 cy2
        if {$cx1 < $sx2 && $cx2 > $sx1 && $cy1 < $sy2 && $cy2 > $sy1} {
          set between 1
          break
        }
      }
      if {!$between} {
        lappend found [list $gap $run $name $other]
      }
    }
  }
  return $found
}

set widest 0.0
set wide {}
set open_areas {}
foreach gap [concat [gaps $boxes east] [gaps $rows north]] {
  lassign $gap width run name other
  if {$run < 2 * $width} {
    lappend open_areas [format "%.2f x %.2f um between %s and %s" $width $run $name $other]
    continue
  }
  set widest [expr {max($widest, $width)}]
  if {$width > $channel_max} {
    lappend wide [format "%.2f um between %s and %s" $width $name $other]
  }
}
judge channels [expr {[llength $wide] == 0}] \
  [expr {[llength $wide] ? [join [lrange $wide 0 5] "; "] : [format "widest %.2f um, at most %.1f" $widest $channel_max]}]
puts "check: [llength $open_areas] open areas between macros, which are no channels, such as [lindex $open_areas 0]"

# Keep-out: placed at 40% of the die width on the north edge, free of cells and rows, blocked on M1 to M5
set kx1 [expr {$keepout_center * $die_w - $keepout_size / 2}]
set kx2 [expr {$kx1 + $keepout_size}]
set ky1 [expr {$die_h - $keepout_size}]
set ky2 $die_h
proc overlaps {box} {
  global kx1 kx2 ky1 ky2
  expr {[um [$box xMin]] < $kx2 - 0.06 && [um [$box xMax]] > $kx1 + 0.06 && [um [$box yMin]] < $ky2 && [um [$box yMax]] > $ky1}
}
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox]]} {
    lappend inside [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox]]} {
    lappend inside [$row getName]
  }
}
judge keepout_cells [expr {[llength $inside] == 0}] \
  [expr {[llength $inside] ? "[llength $inside] cells or rows inside, such as [lindex $inside 0]" : [format "no cell or row in %.2f %.2f %.2f %.2f" $kx1 $ky1 $kx2 $ky2]}]
set missing {}
foreach layer_name {M1 M2 M3 M4 M5} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer_name} continue
    if {[um [$box xMin]] <= $kx1 + 0.06 && [um [$box xMax]] >= $kx2 - 0.06 && [um [$box yMin]] <= $ky1 + 0.001 && [um [$box yMax]] >= $ky2 - 0.001} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend missing $layer_name
  }
}
judge keepout_blockages [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "no routing blockage over the keep-out on [join $missing {, }]" : "routing blocked on M1 to M5"}]
set wires {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 5 && [overlaps $box]} {
        lappend wires "[$net getName] on [$layer getName]"
      }
    }
  }
}
judge keepout_wires [expr {[llength $wires] == 0}] \
  [expr {[llength $wires] ? "[llength $wires] supply shapes below M6, such as [lindex $wires 0]" : "no supply shapes below M6"}]

# Signal wires, once the layout is routed
set routed_nets 0
set signal_wires {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  incr routed_nets
  $shape_iterator begin [$net getWire]
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layer [$via getBottomLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 5 && [overlaps [$shape getBox]]} {
      lappend signal_wires "[$net getName] on [$layer getName]"
    }
  }
}
if {$routed_nets} {
  judge keepout_signal_wires [expr {[llength $signal_wires] == 0}] \
    [expr {[llength $signal_wires] ? "[llength $signal_wires] signal shapes below M6, such as [lindex $signal_wires 0]" : "no signal wire below M6 among $routed_nets routed nets"}]
} else {
  puts "check: the layout has no signal wires, so the keep-out's signal routing is not checked"
}

# Pin sides and layers
set sides {particle_* west start west done west core_clk south core_rst_n west drain_* east ahb_* south fabric_clk south fabric_rst_n south}
set misplaced {}
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach {pattern want} $sides {
    if {[string match $pattern $name] && [pin_edge $bterm] ne $want} {
      lappend misplaced "$name on the [pin_edge $bterm] edge, not $want"
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "$name on [[$box getTechLayer] getName]"
      }
    }
  }
}
judge pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins, such as [lindex $misplaced 0]" : "particles and frame control west, drain east, bus slave, both clocks south"}]

# Routing layers: signals and their pins up to M7, and M8 and M9 for supplies alone
lappend high {*}[def_net_layers $::env(CHECK_DEF) {M8 M9}]
set settings {}
foreach setting [routing_settings flow/cse_top] {
  lassign $setting script option range
  if {$option ne "-signal"} continue
  lassign [split $range -] low top
  lappend settings "$script $low-$top"
  if {[[$tech findLayer $top] getRoutingLevel] > $top_level} {
    lappend high "$script routes signals up to $top"
  }
}
judge routing_layers [expr {[llength $high] == 0 && [llength $settings] > 0}] \
  [expr {[llength $high] ? [join [lrange $high 0 5] "; "] : [llength $settings] ? "signals up to $signal_top_layer ([join $settings {, }])" : "no script sets the signal layers"}]

finish_checks
