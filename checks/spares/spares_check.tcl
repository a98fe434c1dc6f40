# Spare cell check

# Read the layout named by the caller
source flow/common/floorplan_check.tcl
set level $::env(LEVEL)
if {[info exists ::env(SPARES_EDIT)] && $::env(SPARES_EDIT) ne ""} {
  source $::env(SPARES_EDIT)
}

# Cluster mix, as name, cell and count; a flop may be resized, a gate may not
set mix {
  nand2 NAND2x1 2
  nor2  NOR2x1  2
  inv1  INVx1   2
  inv2  INVx2   1
  buf2  BUFx2   1
  buf4  BUFx4   1
  ao22  AO22x1  2
  oa22  OA22x2  1
  xor2  XOR2x1  1
  flop  SDFHx   2
}
set mix_cells [dict create]
foreach {kind cell count} $mix {
  dict set mix_cells $kind $cell
}
set reach_bound 20.0
set spread_bound 5.0
set tile_count 8

# Sort the spares into clusters
set clusters [dict create]
set ties [dict create]
set tile_ties [dict create]
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^spare_tile(\d+)_tie(\d)$} $name -> tile bit]} {
    dict set tile_ties $tile$bit $inst
  } elseif {[regexp {^spare_([^_]+)_tie$} $name -> cluster]} {
    dict set ties $cluster $inst
    dict lappend clusters $cluster $inst
  } elseif {[regexp {^spare_([^_]+)_([a-z0-9]+)_(\d+)$} $name -> cluster kind index] && [dict exists $mix_cells $kind]} {
    dict lappend clusters $cluster $inst
  } else {
    lappend strays $name
  }
}
puts "check: [dict size $clusters] clusters, [dict size $tile_ties] tile tie cells read from $::env(CHECK_DEF)"

# Kind of a spare from its name
proc kind_of {inst} {
  regexp {^spare_[^_]+_([a-z0-9]+)_\d+$} [$inst getName] -> kind
  return [expr {[info exists kind] ? $kind : "tie"}]
}

# Count the spares by kind against the mix
set totals [dict create]
set mix_faults $strays
dict for {cluster insts} $clusters {
  set counts [dict create]
  foreach inst $insts {
    set kind [kind_of $inst]
    set master [[$inst getMaster] getName]
    if {$kind eq "tie"} {
      set cell TIELOx1
    } else {
      set cell [dict get $mix_cells $kind]
    }
    if {![string match ${cell}*_ASAP7_75t_* $master] || ($kind ne "flop" && ![string match ${cell}_ASAP7_75t_* $master])} {
      lappend mix_faults "[$inst getName] is $master"
    }
    dict incr counts $kind
    dict incr totals $kind
  }
  foreach {kind cell count} $mix {
    set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$found != $count} {
      lappend mix_faults "cluster $cluster has $found $kind of $count"
    }
  }
  if {![dict exists $ties $cluster]} {
    lappend mix_faults "cluster $cluster has no tie cell"
  }
}
set per_cluster [tcl::mathop::+ {*}[lmap {kind cell count} $mix { set count }]]
judge mix [expr {[dict size $clusters] > 0 && [llength $mix_faults] == 0}] \
  [expr {[llength $mix_faults] ? "[llength $mix_faults] faults: [first $mix_faults]" : \
    "[dict size $clusters] clusters of $per_cluster cells and a tie cell; by kind [join [lmap {kind count} $totals { string cat $kind " " $count }] {, }]"}]

# Trace a pin's net back to the port or cell that drives it, through buffers and inverters
proc net_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc through_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "pin"} {
      return $driver
    }
    set inst [[lindex $driver 1] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Walk a chain from a flop's SI back to its scan input and from its QN on to its scan output
proc chain_input {inst} {
  for {set steps 0} {$steps < 20000} {incr steps} {
    set driver [through_buffers [[$inst findITerm SI] getNet]]
    if {[lindex $driver 0] eq "port"} {
      return [lindex $driver 1]
    }
    if {[lindex $driver 0] ne "pin" || [[[lindex $driver 1] getMTerm] getName] ne "QN"} {
      return ""
    }
    set inst [[lindex $driver 1] getInst]
  }
  return ""
}

# Next scan input or scan output on a flop's output, through buffers and inverters
proc chain_next {net} {
  set queue [list $net]
  for {set seen 0} {$seen < [llength $queue] && $seen < 4096} {incr seen} {
    set net [lindex $queue $seen]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return {}
}

proc chain_output {inst} {
  for {set steps 0} {$steps < 20000} {incr steps} {
    set next [chain_next [[$inst findITerm QN] getNet]]
    if {[lindex $next 0] eq "port"} {
      return [lindex $next 1]
    }
    if {[lindex $next 0] ne "flop"} {
      return "a stop after [$inst getName]"
    }
    set inst [lindex $next 1]
  }
  return "no end"
}

# Trace each spare flop's clock and chain
# Every flop must reach its clock port through tree buffers alone, and its chain's scan ports of
# one index at both ends.
set clock_faults {}
set chain_faults {}

# Find whether the clock tree is built, from a scan flop that a buffer clocks
# Once it is, a spare flop straight on its port's net was left out of the tree.
set tree_built 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {[lindex $driver 0] eq "pin" && [regexp {^(BUF|INV)} [[[[lindex $driver 1] getInst] getMaster] getName]]} {
    set tree_built 1
    break
  }
}
set on_leaves 0
set chains [dict create]
set flops 0
dict for {cluster insts} $clusters {
  set clock [expr {$cluster eq "ahb" ? "fabric_clk" : "core_clk"}]
  foreach inst $insts {
    if {[kind_of $inst] ne "flop"} continue
    incr flops
    set driver [through_buffers [[$inst findITerm CLK] getNet]]
    if {$driver ne [list port $clock]} {
      set seen [expr {[lindex $driver 0] eq "pin" ? "[[[lindex $driver 1] getInst] getName] ([[[[lindex $driver 1] getInst] getMaster] getName])" : [lindex $driver 1]}]
      lappend clock_faults "[$inst getName] clocked from $seen, not $clock"
    }
    if {[lindex [net_driver [[$inst findITerm CLK] getNet]] 0] eq "pin"} {
      incr on_leaves
    } elseif {$tree_built} {
      lappend clock_faults "[$inst getName] straight on the $clock port, outside the tree"
    }
    set from [chain_input $inst]
    set to [chain_output $inst]
    if {![regexp {^scan_in\[(\d+)\]$} $from -> first] || ![regexp {^scan_out\[(\d+)\]$} $to -> last] || $first != $last} {
      lappend chain_faults "[$inst getName] runs from '$from' to '$to'"
    } else {
      dict lappend chains $first [$inst getName]
      dict set chain_clock $first $clock
    }

    # List the flop's clock and chain in the log
    puts "flop: [$inst getName] clock [lindex $driver 1] chain from $from to $to"
  }
}
judge flop_clocks [expr {$flops > 0 && [llength $clock_faults] == 0}] \
  [expr {[llength $clock_faults] ? "[llength $clock_faults] faults: [first $clock_faults]" : \
    "$flops spare flops reach their clock port with no clock gate, $on_leaves of them on the tree's leaves\
    ([expr {$tree_built ? "tree built" : "no tree yet"}])"}]
judge flop_chains [expr {$flops > 0 && [llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? "[llength $chain_faults] faults: [first $chain_faults]" : \
    "$flops spare flops in chains [join [lmap {chain names} $chains { string cat $chain " ([llength $names] [dict get $chain_clock $chain])" }] {, }]"}]

# Measure each cell's distance to the nearest cluster centre
set centres {}
set spread_faults {}
dict for {cluster insts} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set cx [expr {$sum_x / [llength $insts]}]
  set cy [expr {$sum_y / [llength $insts]}]
  lappend centres [list $cluster $cx $cy]
  foreach inst $insts {
    set box [$inst getBBox]
    set distance [um [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $cx, ([$box yMin] + [$box yMax]) / 2.0 - $cy)}]]
    if {$distance > $spread_bound} {
      lappend spread_faults [format "%s %.1f um from its cluster's centre" [$inst getName] $distance]
    }
  }
}
judge cluster_spread [expr {[llength $centres] > 0 && [llength $spread_faults] == 0}] \
  [expr {[llength $spread_faults] ? "[llength $spread_faults] spares moved away: [first $spread_faults]" : \
    "every spare within $spread_bound um of its cluster's centre"}]

set worst 0.0
set worst_cell ""
set counted 0
set beyond 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || \
      [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr counted
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e18
  foreach centre $centres {
    lassign $centre cluster cx cy
    set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
  }
  set nearest [um $nearest]
  if {$nearest > $reach_bound} {
    incr beyond
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [format "%s at %.1f %.1f" [$inst getName] [um $x] [um $y]]
  }
}
judge reach [expr {$counted > 0 && [llength $centres] > 0 && $worst <= $reach_bound}] \
  [format "%d cells, the farthest %.1f um from a cluster centre (%s), %d beyond the bound of %.1f um" \
    $counted $worst $worst_cell $beyond $reach_bound]

# Keep spares out of the keep-out, the macros and the slice columns
set forbidden {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend forbidden [list keep-out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend forbidden [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set slice_columns 0
if {$level eq "cse_tile"} {
  set plan_path $::env(SLICE_PLAN)
  if {![file exists $plan_path]} {
    judge slice_plan 0 "$plan_path is missing"
  } else {
    foreach line [lrange [split [string trim [exec cat $plan_path]] "\n"] 1 end] {
      lassign [split $line "\t"] name x0 y0 x1 y1
      lappend forbidden [list "slice column of $name" [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      incr slice_columns
    }
  }
}
set place_faults {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  foreach area $forbidden {
    lassign $area what x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend place_faults "[$inst getName] in $what"
      break
    }
  }
}
judge placement [expr {[llength $place_faults] == 0}] \
  [expr {[llength $place_faults] ? "[llength $place_faults] spares misplaced: [first $place_faults]" : \
    "no spare in a keep-out, over a macro or in one of $slice_columns slice columns"}]

# Allow each pin only its own connection
# Gate inputs and flop D pins take the cluster's tie net, gate outputs stay open, a tie net reaches
# its own cluster alone, and a flop's QN reaches the next scan input and nothing else.
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]
}

# Read the spares that a metal change uses, as name, cell and origin
# Only a changed layout's run names the list. A listed spare may then take the change's nets on
# its gate inputs and outputs, or on a flop's D and QN, and its clock, scan enable and chain are
# still checked.
set listed [dict create]
set list_faults {}
set list_path [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
if {$list_path ne ""} {
  if {![file exists $list_path]} {
    judge used 0 "$list_path is missing"
  } else {
    set handle [open $list_path]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    if {[lindex $lines 0] ne "spare\tcell\tx_um\ty_um\tuse"} {
      lappend list_faults "the list does not begin with its heading: [lindex $lines 0]"
    }
    set line_number 1
    foreach line [lrange $lines 1 end] {
      incr line_number
      lassign [split $line "\t"] name cell x y
      if {![string match spare_* $name] || $cell eq "" || ![string is double -strict $x] || ![string is double -strict $y]} {
        lappend list_faults "unparsed line $line_number of the list: $line"
      } elseif {[dict exists $listed $name]} {
        lappend list_faults "$name is listed twice"
      } else {
        dict set listed $name [list $cell $x $y]
      }
    }
    puts "check: [dict size $listed] spares listed as used in $list_path"
  }
}

# Note a pin that only a used spare may have, against the list when there is one
set used_pins [dict create]
proc use_fault {inst message} {
  global used_pins listed wiring_faults
  dict lappend used_pins [$inst getName] $message
  if {![dict exists $listed [$inst getName]]} {
    lappend wiring_faults $message
  }
}

set wiring_faults {}
dict for {cluster insts} $clusters {
  set tie_net "NULL"
  if {[dict exists $ties $cluster]} {
    set tie_net [[[dict get $ties $cluster] findITerm L] getNet]
  }
  foreach inst $insts {
    set kind [kind_of $inst]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      set where "[$inst getName]/$pin"
      if {$kind eq "tie"} {
        if {$net eq "NULL"} {
          lappend wiring_faults "$where drives nothing"
          continue
        }
        foreach other [$net getITerms] {
          if {![string match spare_${cluster}_* [[$other getInst] getName]]} {
            lappend wiring_faults "$where drives [[$other getInst] getName]"
          }
        }
        if {[llength [$net getBTerms]]} {
          lappend wiring_faults "$where drives a port"
        }
      } elseif {$kind eq "flop"} {
        switch $pin {
          D {
            if {$net eq "NULL"} {
              lappend wiring_faults "$where is not on the cluster's tie net"
            } elseif {$net ne $tie_net} {
              use_fault $inst "$where is not on the cluster's tie net"
            }
          }
          SE {
            if {[through_buffers $net] ne {port scan_en}} {
              lappend wiring_faults "$where does not reach scan_en"
            }
          }
          QN {
            set loads [expr {$net eq "NULL" ? {} : [lmap other [$net getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]}]
            foreach other $loads {
              set master [[[$other getInst] getMaster] getName]
              if {!([[$other getMTerm] getName] eq "SI" || [regexp {^(BUF|HB)} $master])} {
                use_fault $inst "$where drives [[$other getInst] getName]/[[$other getMTerm] getName]"
              }
            }
          }
        }
      } elseif {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [net_pins $net]] > 1} {
          use_fault $inst "$where drives [join [lrange [net_pins $net] 0 2] {, }]"
        }
      } elseif {$net eq "NULL"} {
        lappend wiring_faults "$where is not on the cluster's tie net"
      } elseif {$net ne $tie_net} {
        use_fault $inst "$where is not on the cluster's tie net"
      }
    }
  }
}

# Each spare input of each tile takes a tie cell of its own at the top
if {$level eq "cse_top"} {
  for {set tile 0} {$tile < $tile_count} {incr tile} {
    foreach bit {0 1} {
      if {![dict exists $tile_ties $tile$bit]} {
        lappend wiring_faults "tile $tile has no tie cell of its own for spare_in\[$bit\]"
        continue
      }
      set net [[[dict get $tile_ties $tile$bit] findITerm L] getNet]
      set wanted [list spare_tile${tile}_tie$bit/L "u_tile$tile/spare_in\[$bit\]"]
      if {$net eq "NULL" || [lsort [net_pins $net]] ne [lsort $wanted]} {
        lappend wiring_faults "spare_tile${tile}_tie$bit drives [join [expr {$net eq "NULL" ? {nothing} : [net_pins $net]}] {, }]"
      }
    }
  }
}
judge wiring [expr {[llength $wiring_faults] == 0}] \
  [expr {[llength $wiring_faults] ? "[llength $wiring_faults] faults: [first $wiring_faults]" : \
    "every [expr {[dict size $listed] ? "other " : ""}]spare connected to its tie cell, clock, scan enable and chain alone"}]

# Compare the spares in use with the list
if {$list_path ne "" && [file exists $list_path]} {
  set use_faults $list_faults
  dict for {name place} $listed {
    lassign $place cell x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend use_faults "$name is listed but not in the layout"
      continue
    }
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] origin_x origin_y
    if {$master ne $cell} {
      lappend use_faults "$name is listed as $cell but is $master"
    }
    if {abs([um $origin_x] - $x) > 0.005 || abs([um $origin_y] - $y) > 0.005} {
      lappend use_faults [format "%s is listed at %.3f %.3f um but lies at %.3f %.3f" $name $x $y [um $origin_x] [um $origin_y]]
    }
    if {![dict exists $used_pins $name]} {
      lappend use_faults "$name is listed but unused"
    }
  }
  dict for {name messages} $used_pins {
    if {![dict exists $listed $name]} {
      lappend use_faults "$name is used but not listed ([lindex $messages 0])"
    }
  }
  judge used [expr {[llength $use_faults] == 0}] \
    [expr {[llength $use_faults] ? "[llength $use_faults] faults: [first $use_faults]" : \
      "[dict size $listed] spares used as listed: [join [lsort [dict keys $listed]] {, }]"}]
}

# Count the spares used and left by cluster and kind
# Clusters with every spare left are summed in the last rows alone.
set use_rows {}
set total_used [dict create]
set total_left [dict create]
set untouched 0
foreach cluster [lsort [dict keys $clusters]] {
  set used_kinds [dict create]
  set left_kinds [dict create]
  foreach inst [dict get $clusters $cluster] {
    set kind [kind_of $inst]
    if {$kind eq "tie"} continue
    set counter [expr {[dict exists $used_pins [$inst getName]] ? "used_kinds" : "left_kinds"}]
    dict incr $counter $kind
  }
  if {[dict size $used_kinds] == 0} {
    incr untouched
  }
  foreach {kind cell count} $mix {
    set used [expr {[dict exists $used_kinds $kind] ? [dict get $used_kinds $kind] : 0}]
    set left [expr {[dict exists $left_kinds $kind] ? [dict get $left_kinds $kind] : 0}]
    dict incr total_used $kind $used
    dict incr total_left $kind $left
    if {[dict size $used_kinds]} {
      lappend use_rows [list $cluster $kind $used $left]
    }
  }
}
foreach {kind cell count} $mix {
  lappend use_rows [list "all [dict size $clusters]" $kind [dict get $total_used $kind] [dict get $total_left $kind]]
}
puts "spares: [format {%-10s %-6s %5s %5s} cluster kind used left]"
foreach row $use_rows {
  puts "spares: [format {%-10s %-6s %5d %5d} {*}$row]"
}
set used_count [tcl::mathop::+ {*}[dict values $total_used]]
set left_count [tcl::mathop::+ {*}[dict values $total_left]]
puts "check: $used_count spares used and $left_count left, $untouched of [dict size $clusters] clusters untouched"

# Verdict
puts "check-spares-$level: [expr {$failed ? "FAIL" : "PASS"}] ($passed passed, $failed failed) on $::env(CHECK_DEF)"
if {$failed} {
  exit 1
}
