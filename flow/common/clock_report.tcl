# Clock tree report

source flow/common/clock_latency.tcl

# Spare flop procedures
# Spare flops are named spare_<cluster>_flop_<n>. Their margin is how far inside the other registers'
# spread of arrivals they lie at the nearer edge, at the worse corner, and it is below zero when a
# spare lies outside that spread.
proc spare_pins {clock} {
  lmap entry [clock_latencies $clock slow] {
    expr {[regexp {^spare_.*_flop_\d+/} [lindex $entry 0]] ? [get_pins [lindex $entry 0]] : [continue]}
  }
}

proc other_spread {clock} {
  set spread {}
  foreach scene {slow fast} {
    set values {}
    foreach entry [clock_latencies $clock $scene] {
      if {![regexp {^spare_.*_flop_\d+/} [lindex $entry 0]]} {
        lappend values [lindex $entry 1]
      }
    }
    dict set spread $scene [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $spread
}

proc spare_margin {clock pins spread} {
  set margins {}
  foreach scene {slow fast} {
    set values [lmap pin $pins { pin_latency $pin $clock $scene }]
    lassign [dict get $spread $scene] low high
    lappend margins [expr {min([tcl::mathfunc::min {*}$values] - $low, $high - [tcl::mathfunc::max {*}$values])}]
  }
  tcl::mathfunc::min {*}$margins
}

# Balance the spares by swapping cells of their branch
# Choices maps each cell to the masters that it may take, and spread holds the other registers'
# spread at each corner. Each round tries every choice of every cell and keeps the one swap that
# widens the margin most; the rounds end when none does.
proc balance_spares {clock choices spread} {
  set db [ord::get_db]
  set pins [spare_pins $clock]
  set margin [spare_margin $clock $pins $spread]
  while {1} {
    set best {}
    dict for {inst masters} $choices {
      set name [[$inst getMaster] getName]
      foreach trial $masters {
        if {$trial eq $name} continue
        $inst swapMaster [$db findMaster $trial]
        set trial_margin [spare_margin $clock $pins $spread]
        $inst swapMaster [$db findMaster $name]
        if {$trial_margin > $margin + 0.05 && ($best eq "" || $trial_margin > [lindex $best 2])} {
          set best [list $inst $trial $trial_margin]
        }
      }
    }
    if {$best eq ""} {
      return $margin
    }
    lassign $best inst trial margin
    $inst swapMaster [$db findMaster $trial]
  }
}

# Report insertion delay and skew at each corner
set report [open $reports/$stage.clock.rpt w]
set clock_summary {}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  foreach scene {slow fast} {
    set latencies [lsort -real -index 1 [clock_latencies $clock $scene]]
    if {![llength $latencies]} {
      error "no register of $clock has a clock arrival at the $scene corner"
    }
    set values [lmap entry $latencies { lindex $entry 1 }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set earliest [lindex $latencies 0]
    set latest [lindex $latencies end]
    set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    set line [format "%s %s: %d registers, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $clock $scene [llength $values] [lindex $earliest 1] [lindex $latest 1] $mean $skew]
    puts $report $line
    puts $report "  earliest [lindex $earliest 0]"
    puts $report "  latest   [lindex $latest 0]"
    puts $line
    lappend clock_summary $line

    # Spare flops against the other registers
    set spares [lmap entry $latencies { expr {[regexp {^spare_.*_flop_\d+/} [lindex $entry 0]] ? [lindex $entry 1] : [continue]} }]
    set others [lmap entry $latencies { expr {[regexp {^spare_.*_flop_\d+/} [lindex $entry 0]] ? [continue] : [lindex $entry 1]} }]
    if {[llength $spares] && [llength $others]} {
      set line [format "%s %s: %d spare flops at %.1f to %.1f ps, the other registers at %.1f to %.1f ps" $clock $scene \
        [llength $spares] [tcl::mathfunc::min {*}$spares] [tcl::mathfunc::max {*}$spares] [tcl::mathfunc::min {*}$others] \
        [tcl::mathfunc::max {*}$others]]
      puts $report $line
      puts $line
      lappend clock_summary $line
    }

    # Macros' clock pins beside the registers
    set macro_latencies [lsort -real -index 1 [clock_latencies $clock $scene macros]]
    if {[llength $macro_latencies]} {
      set line [format "%s %s: %d macro clock pins at %.1f to %.1f ps" $clock $scene [llength $macro_latencies] \
        [lindex $macro_latencies 0 1] [lindex $macro_latencies end 1]]
      puts $report $line
      puts $line
      lappend clock_summary $line
    }
  }
}

# Report each clock gate and the tree behind it
# A gate whose output drives registers straight, past no buffer, had no tree built below it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set buffers 0
  set registers 0
  set direct 0
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach branch $front {
      foreach iterm [$branch getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isSequential]} {
          incr registers
          if {$branch eq $net} {
            incr direct
          }
        } elseif {[[$load getMaster] getType] eq "CORE"} {
          set output [lindex [lmap pin [$load getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
          if {$output ne "" && [$output getNet] ne "NULL"} {
            incr buffers
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  set clock_pin [get_pins [$inst getName]/CLK]
  set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
  set line [format "gate %s: clock pin at %s ps (slow), %d registers behind %d tree cells, %d of them on its output net" \
    [$inst getName] [pin_latency $clock_pin $clock slow] $registers $buffers $direct]
  puts $report $line
  puts $line
  if {$registers > 0 && $buffers == 0} {
    close $report
    error "clock gate [$inst getName] drives its registers with no tree"
  }
}
close $report
