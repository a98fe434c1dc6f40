# Port input hold cells

source flow/cse_top/hold_chains.tcl
source flow/cse_top/corner_sessions.tcl

# Write the layout, extract it with the kit's rules and time it in a session for each mode and corner
proc time_layout {name} {
  set def $::build/$::stage.$name.def
  write_def $def
  set spef [file rootname $def].spef
  kit_extract $def $spef
  return [time_sessions $def $spef $name]
}

# Route the nets of edited chains again
proc reroute_chains {block drivers new_cells name} {
  set touched {}
  foreach inst [lsort -unique $drivers] {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && $net ni $touched} {
      lappend touched $net
    }
  }
  reroute_edits $block $touched $new_cells $name
}

# Take cells out of the chains behind the inputs
# removed is a list of {port cell}. Returns a record of each cell, {port cell master x y load}, where load is the
# pin that the cell drove, so that it can be put back.
proc remove_hold_cells {block removed name} {
  set records {}
  set drivers {}
  foreach item $removed {
    lassign $item port cell
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      error "hold trim: no cell $cell behind $port"
    }
    set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
      expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? "[[$iterm getInst] getName] [[$iterm getMTerm] getName]" : [continue]}
    }]
    if {[llength $loads] != 1} {
      error "hold trim: $cell behind $port drives [llength $loads] pins"
    }
    lassign [$inst getLocation] x y
    lappend records [list $port $cell [[$inst getMaster] getName] $x $y [lindex $loads 0]]
    foreach other [hold_chain $block $port] {
      if {[$other getName] ni [lmap item $removed { lindex $item 1 }]} {
        lappend drivers $other
      }
    }
  }
  if {![llength $removed]} {
    return {}
  }
  set cells [get_cells [lmap item $removed { lindex $item 1 }]]
  if {[llength $cells] != [llength $removed]} {
    error "hold trim: [llength $cells] of [llength $removed] cells found"
  }
  global_route -start_incremental
  remove_buffers {*}$cells
  reroute_chains $block $drivers {} $name
  return $records
}

# Put removed cells back where they stood, on the pin that each drove
proc restore_hold_cells {block records name} {
  set dbu [$block getDefUnits]
  global_route -start_incremental
  set touched {}
  foreach record $records {
    lassign $record port cell master x y load
    lassign $load load_inst load_pin
    set net [[[$block findInst $load_inst] findITerm $load_pin] getNet]
    lappend touched $net
    insert_buffer -buffer_cell $master -net [get_nets [$net getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name hold_restored -net_name hold_restored_net
  }
  reroute_edits $block [lsort -unique $touched] {hold_restored*} $name
}

# First round: several cells an input, with a margin
# Behind each input port the cells of its chain are taken out, largest first, while the input's predicted hold
# stays at least margin in every session. The cell at the port stays as the port's buffer.
proc trim_input_hold {block margin name} {
  set sessions [time_layout $name]
  set report [open $::reports/$::stage.$name.rpt w]
  puts $report [format "%-20s %6s %6s %8s  %s" port cells kept hold removed]
  set removed {}
  foreach port [all_inputs] {
    set port_name [get_full_name $port]
    set chain [hold_chain $block $port_name]
    if {[llength $chain] < 2} continue
    if {[hold_without $sessions $port_name {}] eq ""} {
      error "no session times the hold of $port_name, which has [llength $chain] hold cells"
    }
    set candidates [lmap inst [lrange $chain 1 end] {
      set cell [$inst getName]
      list $cell [expr {[hold_without $sessions $port_name {}] - [hold_without $sessions $port_name [list $cell]]}]
    }]
    set taken {}
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      set cell [lindex $candidate 0]
      if {[hold_without $sessions $port_name [concat $taken [list $cell]]] >= $margin} {
        lappend taken $cell
      }
    }
    puts $report [format "%-20s %6d %6d %8.2f  %s" $port_name [llength $chain] \
      [expr {[llength $chain] - [llength $taken]}] [hold_without $sessions $port_name $taken] $taken]
    foreach cell $taken {
      lappend removed [list $port_name $cell]
    }
  }
  close $report
  puts "hold trim, $name: [llength $removed] cells taken off the inputs"
  remove_hold_cells $block $removed $name
}

# Last round: one more cell an input, tried on the routed layout
# Each input whose hold without its smallest remaining cell is predicted at least margin - window loses that cell.
# The merged nets are routed again and timed, and a cell comes back wherever the input's hold is then below margin.
# Every tried input, put back or not, is timed again after each round of putting back, up to rounds times.
proc probe_input_hold {block margin window rounds name} {
  set sessions [time_layout $name]
  set removed {}
  set predicted [dict create]
  foreach port [all_inputs] {
    set port_name [get_full_name $port]
    set chain [hold_chain $block $port_name]
    if {[llength $chain] < 2} continue
    set best ""
    foreach inst [lrange $chain 1 end] {
      set without [hold_without $sessions $port_name [list [$inst getName]]]
      if {$best eq "" || $without > [lindex $best 1]} {
        set best [list [$inst getName] $without]
      }
    }
    lassign $best cell without
    if {$without >= $margin - $window} {
      lappend removed [list $port_name $cell]
      dict set predicted $port_name $without
    }
  }
  puts "hold probe, $name: [llength $removed] cells tried off the inputs"
  set records [remove_hold_cells $block $removed $name]

  set report [open $::reports/$::stage.$name.rpt w]
  puts $report [format "%-20s %-14s %-22s %10s %10s %10s  %s" port cell master predicted measured final result]
  set kept $records
  set restored {}
  set measures [dict create]
  for {set round 1} {[llength $records]} {incr round} {
    set sessions [time_layout $name.$round]
    set failing {}
    set passing {}
    foreach record $records {
      set port [lindex $record 0]
      set measured [hold_without $sessions $port {}]
      if {$measured eq ""} {
        error "no session times the hold of $port after its cell [lindex $record 1] came off"
      }
      dict set measures $port $measured
      if {$record ni $kept} continue
      if {$measured < $margin} {
        lappend failing $record
      } else {
        lappend passing $record
      }
    }
    if {![llength $failing]} break
    if {$round > $rounds} {
      error "hold probe: [llength $failing] inputs still below $margin ps after $rounds rounds of putting cells back"
    }
    foreach record $failing {
      lappend restored [concat $record [dict get $measures [lindex $record 0]] $round]
    }
    restore_hold_cells $block $failing $name.restore.$round
    set kept $passing
  }
  foreach record $kept {
    lassign $record port cell master
    puts $report [format "%-20s %-14s %-22s %10.2f %10.2f %10.2f  %s" $port $cell $master \
      [dict get $predicted $port] [dict get $measures $port] [dict get $measures $port] "off"]
  }
  foreach record $restored {
    lassign $record port cell master x y load measured round
    puts $report [format "%-20s %-14s %-22s %10.2f %10.2f %10.2f  %s" $port $cell $master \
      [dict get $predicted $port] $measured [dict get $measures $port] "back after round $round"]
  }
  close $report
  puts "hold probe, $name: [llength $kept] cells stay off, [llength $restored] came back"
  return $sessions
}

# Trim in two rounds
# Repair adds delay cells on estimated wires in the tree stage and again on the router's extraction, each with a
# margin for its own error, so an input can end with a cell or two more than it needs. The kit's extraction is
# read instead of the router's, which misjudges an input's hold by up to 9 ps either way, and each mode and corner
# is timed by OpenROAD in a session of its own, as the sign-off times them; a session with both corners read the
# inputs' hold 0.22 ps lower on top-56's layout, from its compromise of a reference register.
#
# Every input keeps 2.1 ps of hold above the uncertainty, so that a later reroute or metal change near a port can
# take that much (top-53) and still pass. The first round predicts and may take several cells from a chain, so it
# keeps another 2.1 ps for routing the merged nets again, which moved an input's hold by -2.1 to +0.8 ps on
# top-53. The second tries one more cell on each input predicted within 1 ps of the margin, since one merged cell
# moved an input's hold by -0.3 to +0.8 ps on top-57, and puts back each that the routed layout then reads below
# the margin. Its last timing is that of the saved layout.
set port_hold_margin 2.1
trim_input_hold $block [expr {$port_hold_margin + 2.1}] hold_trim
set final_sessions [probe_input_hold $block $port_hold_margin 1.0 3 hold_probe]
check_input_hold $final_sessions $port_hold_margin
