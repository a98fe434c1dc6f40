# Tile floorplan and scan check

# Read the placed layout named by the caller
source flow/common/floorplan_check.tcl

# Targets
set aspect_target 2.25
set aspect_margin 0.05
set row_pair 0.540
set site_width 0.054
set util_low 68.0
set util_high 80.0
set pin_groups 9
set group_width 11.36
set pin_layers {M5 M3}
set signal_top_layer M6
set supply_layer M6
set chain_count 4
set unscanned_pattern {*reset_sync*}

# Outline: wide, a whole number of row pairs high and of sites wide
set aspect [expr {$die_w / $die_h}]
set rows_ok [expr {abs($die_h / $row_pair - round($die_h / $row_pair)) < 1e-6}]
set sites_ok [expr {abs($die_w / $site_width - round($die_w / $site_width)) < 1e-6}]
judge outline [expr {abs($aspect - $aspect_target) <= $aspect_margin && $rows_ok && $sites_ok}] \
  [format "%.3f x %.3f um, W:H %.2f (target %.2f), height %s row pairs, width %s sites" $die_w $die_h $aspect \
    $aspect_target [expr {$rows_ok ? "whole" : "not whole"}] [expr {$sites_ok ? "whole" : "not whole"}]]

# Utilization of the placed cells over the core
# The outline was set at 68% from the first synthesis, so the placed cells, with scan flops,
# taps and repair buffers, lie at or above that and must stay under the placement density.
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set util [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
judge utilization [expr {$util >= $util_low && $util <= $util_high}] \
  [format "%.1f%% (%.0f um2 of cells), allowed %.0f to %.0f%%" $util $cell_area $util_low $util_high]

# Sort the signal pins into their groups, in bit order
proc bus_bits {pattern} {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${pattern}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc bank_slice {bits bank banks} {
  set width [expr {[llength $bits] / $banks}]
  lrange $bits [expr {$bank * $width}] [expr {($bank + 1) * $width - 1}]
}

set groups [list [concat particle_valid particle_ready [bus_bits particle_data] idle core_clk core_rst_n scan_en \
  [bus_bits scan_in] [bus_bits scan_out]]]
set banks [llength [bus_bits bank_rd_en]]
for {set bank 0} {$bank < $banks} {incr bank} {
  lappend groups [concat "bank_rd_en\[$bank\]" [bank_slice [bus_bits bank_rd_addr] $bank $banks] \
    [bank_slice [bus_bits bank_rd_data] $bank $banks] "bank_wr_en\[$bank\]" \
    [bank_slice [bus_bits bank_wr_addr] $bank $banks] [bank_slice [bus_bits bank_wr_data] $bank $banks] \
    "bank_wr_half\[$bank\]"]
}

# Pin side and layer
# The spare pins stand on the east edge on M4, every other signal pin on the north edge.
set spare_layer M4
set signal_pins 0
set spare_pins 0
set off_edge {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[string match spare_* [$bterm getName]]} {
    incr spare_pins
    set edge [pin_edge $bterm east]
    if {$edge ne "east" || $die_w - [um [[$bterm getBBox] xMax]] > 0.001} {
      lappend off_edge "[$bterm getName] on the $edge edge, not the east"
    }
    set layers $spare_layer
  } else {
    incr signal_pins
    set edge [pin_edge $bterm north]
    if {$edge ne "north" || $die_h - [um [[$bterm getBBox] yMax]] > 0.001} {
      lappend off_edge "[$bterm getName] on the $edge edge"
    }
    set layers $pin_layers
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $layers} {
        lappend wrong_layer "[$bterm getName] on $layer"
      }
    }
  }
}
judge pin_side [expr {[llength $off_edge] == 0 && $spare_pins == 4}] \
  [expr {[llength $off_edge] ? "[llength $off_edge] pins off their edge: [first $off_edge]" : "$signal_pins signal pins on the north edge, $spare_pins spare pins on the east edge"}]
judge pin_layers [expr {[llength $wrong_layer] == 0}] \
  [expr {[llength $wrong_layer] ? "[llength $wrong_layer] pin shapes off their layers: [first $wrong_layer]" : "every signal pin on [join $pin_layers { or }], every spare pin on $spare_layer"}]

# Nine groups of 11.36 um from the west edge, pins in bit order
set grouped 0
set misplaced {}
set disordered {}
for {set group 0} {$group < [llength $groups]} {incr group} {
  set west [expr {$group * $group_width}]
  set east [expr {$west + $group_width}]
  set previous -1.0
  foreach name [lindex $groups $group] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend misplaced "$name missing"
      continue
    }
    incr grouped
    set box [$bterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    if {$x < $west || $x > $east} {
      lappend misplaced [format "%s at x %.3f, outside group %d (%.2f to %.2f)" $name $x $group $west $east]
    }
    if {$x <= $previous} {
      lappend disordered [format "%s at x %.3f in group %d" $name $x $group]
    }
    set previous $x
  }
}
judge pin_groups [expr {[llength $groups] == $pin_groups && $grouped == $signal_pins && [llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins out of their group: [first $misplaced]" : \
    "[llength $groups] groups of $group_width um hold $grouped of $signal_pins signal pins"}]
judge pin_order [expr {[llength $disordered] == 0}] \
  [expr {[llength $disordered] ? "[llength $disordered] pins out of bit order: [first $disordered]" : "every group in bit order from west to east"}]

# Supply pins on the M6 straps
set supply {}
set supply_faults {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
  lappend supply [$bterm getName]
  set shapes 0
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      incr shapes
      if {[[$shape getTechLayer] getName] ne $supply_layer} {
        lappend supply_faults "[$bterm getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
  if {$shapes == 0} {
    lappend supply_faults "[$bterm getName] has no pin shape"
  }
}
judge supply_pins [expr {[lsort $supply] eq {VDD VSS} && [llength $supply_faults] == 0}] \
  [expr {[llength $supply_faults] ? [first $supply_faults] : "supply pins [join [lsort $supply] {, }] on $supply_layer"}]

# Routing layers: no wire above M6, and every layer setting of the flow ends at M6
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
lappend high {*}[def_net_layers $::env(CHECK_DEF) {M7 M8 M9}]
set settings {}
foreach setting [routing_settings flow/cse_tile] {
  lassign $setting script option range
  lassign [split $range -] low high_layer
  lappend settings "$script $option $range"
  if {[[$tech findLayer $high_layer] getRoutingLevel] > $top_level} {
    lappend high "$script routes $option up to $high_layer"
  }
}
judge routing_layers [expr {[llength $high] == 0 && [llength $settings] > 0}] \
  [expr {[llength $high] ? [first $high] : [llength $settings] ? "M1 to $signal_top_layer, [llength $settings] layer settings" : "no script sets the routing layers"}]

# Trace a clock pin back to its port through buffers and clock gates
# The trace is written again here rather than taken from scan_stitch.tcl, so that a fault in the
# stitching's own trace cannot pass its check.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return "none"
    }
    set net [$input getNet]
  }
  return "none"
}

# Sort the flops
set scan_flops [dict create]
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![string match $unscanned_pattern [$inst getName]]} {
    lappend plain "[$inst getName] ($master)"
  }
}
judge scan_flops [expr {[llength $plain] == 0 && [dict size $scan_flops] > 0}] \
  [expr {[llength $plain] ? "[llength $plain] flops without scan: [first $plain]" : "[dict size $scan_flops] scan flops, none without scan outside $unscanned_pattern"}]

# Find what a chain net reaches through buffers: the next scan flop's SI, or a scan output
# Repair puts buffers on the ports and rebuffers QN nets, through inverters too, so up to
# eight buffers or inverters are passed.
proc chain_step {net} {
  global scan_flops on_chain
  set nets [list $net]
  for {set depth 0} {$depth < 9 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $scan_flops [$inst getName]]} {
          return [list flop $inst]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend further $out
          }
        }
      }
    }
    set nets $further
  }
  return {none nothing}
}

# Follow each chain from scan_in through SI and QN to scan_out
set chains 0
set on_chain [dict create]
set chain_faults {}
set chain_lines {}
foreach input [bus_bits scan_in] {
  regexp {\[(\d+)\]} $input -> index
  set net [[$block findBTerm $input] getNet]
  set clocks {}
  set length 0
  set end "nothing"
  while {$net ne "NULL"} {
    lassign [chain_step $net] kind next
    if {$kind ne "flop"} {
      set end [expr {$next eq "nothing" ? "nothing past [$net getName]" : $next}]
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      lappend chain_faults "chain $index loops at [$next getName]"
      set end "a loop"
      break
    }
    dict set on_chain [$next getName] $index
    incr length
    set clock [clock_port [$next findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0} {
    lappend chain_faults "$input drives no scan flop"
    continue
  }
  incr chains
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends after $length flops at $end, not scan_out\[$index\]"
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq "none"} {
    lappend chain_faults "chain $index mixes clocks [join $clocks {, }]"
  }
  lappend chain_lines "$index: $length flops on [join $clocks {, }]"
}
set unchained [expr {[dict size $scan_flops] - [dict size $on_chain]}]
if {$unchained > 0} {
  lappend chain_faults "$unchained scan flops on no chain"
}
judge scan_chains [expr {$chains == $chain_count && [llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] || $chains != $chain_count ? "$chains chains of $chain_count: [first $chain_faults]" : \
    "$chains chains, each on one clock ([join $chain_lines {; }])"}]

finish_checks
