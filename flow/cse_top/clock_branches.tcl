# Clock branch balancing

source flow/common/clock_latency.tcl
source flow/common/tile_model.tcl

# Collect the register clock pins below a tree cell
# The walk passes through buffers and clock gates and stops at macros, which are balanced apart.
proc branch_registers {output} {
  set registers {}
  set front [list $output]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      foreach iterm [[$driver getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
          continue
        }
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend next $pin
          }
        }
      }
    }
    set front $next
  }
  return $registers
}

# List the branches to balance
# Each column's tap and the drain's clock gate head a branch of top registers, measured at their median over a sample
# of about a hundred. Each tile driver heads a branch of tiles, measured at the mean of their clock pins plus the
# middle of their model's insertion delay, which stands for the tiles' registers. A tile branch also lists the clock
# pins of its two slots' bank SRAMs.
proc clock_branches {block} {
  set branches [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_tap_\d+$} $name]} {
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
    } elseif {$name eq {u_drain.u_gate.u_icg}} {
      set input [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^clock_tiles_\d+$} $name]} {
      set tiles {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "cse_tile"} {
          lappend tiles "[[$iterm getInst] getName]/core_clk"
        }
      }
      if {[llength $tiles] != 2} {
        error "clock branch $name drives [llength $tiles] tiles, not 2"
      }
      set srams {}
      foreach tile $tiles {
        regexp {^u_tile(\d+)/} $tile -> slot
        foreach bank [$block getInsts] {
          set plain [string map {"\\" ""} [$bank getName]]
          if {[string first "g_slot\[$slot\].g_bank" $plain] == 0 && [[$bank getMaster] getName] eq "fakeregfile_128x64"} {
            lappend srams "[$bank getName]/rclk" "[$bank getName]/wclk"
          }
        }
      }
      if {[llength $srams] != 32} {
        error "clock branch $name reaches [llength $srams] bank SRAM clock pins, not 32"
      }
      dict set branches $name [dict create kind tile input $name/A tiles $tiles srams $srams]
      continue
    } else {
      continue
    }
    set registers [branch_registers $output]
    if {![llength $registers]} {
      error "clock branch $name reaches no register"
    }
    set step [expr {max(1, [llength $registers] / 100)}]
    set sample {}
    for {set index 0} {$index < [llength $registers]} {incr index $step} {
      lappend sample [lindex $registers $index]
    }
    dict set branches $name [dict create kind registers input "$name/[[$input getMTerm] getName]" sample $sample]
  }
  return $branches
}

# Measure a branch at one corner
# With earliest, a tile branch gives its earliest register instead of the mean.
proc branch_arrival {branch scene {which mean}} {
  if {[dict get $branch kind] eq "tile"} {
    set model [lsearch -inline -glob [expr {$scene eq "slow" ? $::env(MACRO_LIBS) : $::env(MACRO_LIBS_FAST)}] *cse_tile.$scene.lib]
    set values {}
    foreach name [dict get $branch tiles] {
      set pin [get_pins $name]
      set slew [rise_slew $pin $scene]
      set low [tree_path $model min_clock_tree_path $slew]
      set inside [expr {$which eq "earliest" ? $low : ($low + [tree_path $model max_clock_tree_path $slew]) / 2.0}]
      lappend values [expr {[pin_latency $pin core_clk $scene] + $inside}]
    }
    if {$which eq "earliest"} {
      return [tcl::mathfunc::min {*}$values]
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set values {}
  foreach pin [dict get $branch sample] {
    set latency [pin_latency [get_pins $pin] core_clk $scene]
    if {$latency ne ""} {
      lappend values $latency
    }
  }
  if {![llength $values]} {
    error "no clock arrival on the branch of [dict get $branch input]"
  }
  lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

# Put a buffer ahead of a branch's clock input
# The buffer is placed beside the cell that heads the branch. It returns
# the nets whose wiring changed. The trunk's cells and nets are held, and a held cell can't be rewired, so the hold
# is lifted for the edit.
proc delay_branch {block branch name {master BUFx4f_ASAP7_75t_SL}} {
  set dbu [$block getDefUnits]
  lassign [split [dict get $branch input] /] inst_name pin_name
  set inst [$block findInst $inst_name]
  set input [$inst findITerm $pin_name]
  lassign [$inst getLocation] x y
  set location [list [expr {$x - round(0.5 * $dbu)}] $y]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set feed [$input getNet]
  set held [$inst isDoNotTouch]
  set feed_held [$feed isDoNotTouch]
  $inst setDoNotTouch 0
  $feed setDoNotTouch 0
  $input disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $input connect $net
  $inst setDoNotTouch $held
  $feed setDoNotTouch $feed_held
  $buffer setDoNotTouch 1
  list $feed $net
}

# Choose the delay cells that bring a branch closest to the target at both corners
# The tiles' own trees and the trunk's long wires slow down less from the fast corner to the slow one than a chain of
# cells does, so the choice mixes cells of different ratios between the corners. In chains of ten, a cell takes
# these delays in ps at the slow and the fast corner (BUFx12f SLVT 0.61 of the slow delay at the fast corner, BUFx4f
# SLVT 0.57, BUFx4f LVT 0.53). The choice keeps the larger of the two misses least, and then the fewest cells.
set ::delay_kinds {
  BUFx12f_ASAP7_75t_SL 14.8 9.1
  BUFx4f_ASAP7_75t_SL  15.6 8.9
  BUFx4f_ASAP7_75t_L   19.0 10.0
}
proc delay_cells {early_slow early_fast} {
  set best {0 {}}
  set best_miss [expr {max(abs($early_slow), abs($early_fast))}]
  lassign $::delay_kinds first first_slow first_fast second second_slow second_fast third third_slow third_fast
  for {set count_first 0} {$count_first <= 16} {incr count_first} {
    for {set count_second 0} {$count_first + $count_second <= 16} {incr count_second} {
      for {set count_third 0} {$count_first + $count_second + $count_third <= 16} {incr count_third} {
        set miss [expr {max(abs($early_slow - $count_first * $first_slow - $count_second * $second_slow - $count_third * $third_slow),
          abs($early_fast - $count_first * $first_fast - $count_second * $second_fast - $count_third * $third_fast))}]
        set cells [expr {$count_first + $count_second + $count_third}]
        if {$miss < $best_miss - 0.5 || (abs($miss - $best_miss) <= 0.5 && $cells < [llength [lindex $best 1]])} {
          set best_miss $miss
          set best [list $miss [concat [lrepeat $count_first $first] [lrepeat $count_second $second] [lrepeat $count_third $third]]]
        }
      }
    }
  }
  lindex $best 1
}

# Delay every branch that comes earlier than the tiles
# The tiles can only wait, so the latest tile branch at each corner is the target of every branch. A branch gets
# delay cells only where they bring it closer to that target by the tolerance or more. The round returns the nets whose
# wiring changed, which is empty once the branches are balanced. With the latest of all branches as the target, a tap
# that came out 18 ps late on the routed wires lifted every branch by about as much.
proc balance_round {block branches kinds prefix round tolerance} {
  set branches [dict filter $branches script {name branch} { expr {[dict get $branch kind] in $kinds} }]
  set slow [dict map {name branch} $branches { branch_arrival $branch slow }]
  set fast [dict map {name branch} $branches { branch_arrival $branch fast }]
  set tiles [dict keys [dict filter $branches script {name branch} { expr {[dict get $branch kind] eq "tile"} }]]
  if {![llength $tiles]} {
    set tiles [dict keys $branches]
  }
  set target_slow [tcl::mathfunc::max {*}[lmap name $tiles { dict get $slow $name }]]
  set target_fast [tcl::mathfunc::max {*}[lmap name $tiles { dict get $fast $name }]]
  puts "clock branches, round $round, slow: [dict map {name value} $slow { format %.1f $value }]"
  puts "clock branches, round $round, fast: [dict map {name value} $fast { format %.1f $value }]"
  set touched {}
  dict for {name arrival} $slow {
    set early_slow [expr {$target_slow - $arrival}]
    set early_fast [expr {$target_fast - [dict get $fast $name]}]
    set cells [delay_cells $early_slow $early_fast]
    if {![llength $cells]} continue
    set after_slow $early_slow
    set after_fast $early_fast
    foreach master $cells {
      set kind [lsearch -exact $::delay_kinds $master]
      set after_slow [expr {$after_slow - [lindex $::delay_kinds $kind+1]}]
      set after_fast [expr {$after_fast - [lindex $::delay_kinds $kind+2]}]
    }
    if {max(abs($early_slow), abs($early_fast)) - max(abs($after_slow), abs($after_fast)) < $tolerance} continue
    set count 0
    foreach master $cells {
      set buffer_name ${prefix}_${count}_[regsub -all {[^A-Za-z0-9]} $name _]
      lappend touched {*}[delay_branch $block [dict get $branches $name] $buffer_name $master]
      incr count
    }
    puts [format "clock branches, round %d: %s early by %.1f ps (slow) and %.1f ps (fast), %d delay cells" \
      $round $name $early_slow $early_fast $count]
  }
  return $touched
}

# Delay the tiles that do not lead their bank SRAMs by the margin
# The bank SRAMs hang on the taps, so balancing the taps against the tiles moves them too, and the east column's tiles
# led their SRAMs by 0.0 ps at the slow corner (top-26). Each such tile branch gets one SLVT buffer for each 8.7 ps
# that it is short at the fast corner or 15.4 ps at the slow one, rounded up. The round returns the nets whose wiring
# changed.
proc lead_round {block branches prefix margin} {
  set touched {}
  dict for {name branch} $branches {
    if {[dict get $branch kind] ne "tile"} continue
    set cells 0
    foreach scene {slow fast} {
      set latest [tcl::mathfunc::max {*}[lmap pin [dict get $branch srams] { pin_latency [get_pins $pin] core_clk $scene }]]
      set lead [expr {[branch_arrival $branch $scene earliest] - $latest}]
      puts [format "clock branches, %s: %s leads its bank SRAMs by %.1f ps" $scene $name $lead]
      set step [expr {$scene eq "slow" ? 15.4 : 8.7}]
      set cells [expr {max($cells, int(ceil(($margin - $lead) / $step)))}]
    }
    for {set count 0} {$count < $cells} {incr count} {
      lappend touched {*}[delay_branch $block $branch ${prefix}_${count}_[regsub -all {[^A-Za-z0-9]} $name _]]
    }
  }
  return $touched
}
