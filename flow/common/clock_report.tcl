# Clock tree report

source flow/common/clock_latency.tcl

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
