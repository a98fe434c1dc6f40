# Port input hold cells

source flow/cse_top/hold_chains.tcl
source flow/cse_top/corner_sessions.tcl

# Write the layout, extract it with the kit's rules and time it in a session for each mode and corner
# Returns the sessions' figures and, as the second item, the hold paths through the inputs' hold cells.
proc time_layout {name} {
  set def $::build/$::stage.$name.def
  write_def $def
  set spef [file rootname $def].spef
  kit_extract $def $spef
  set sessions [time_sessions $def $spef $name $::hold_path_window]
  return [list $sessions [read_hold_paths $name]]
}

# Cells that a removal leaves driving a pin, through the other removed cells
proc sinks_after {inst removed} {
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    if {[$load getName] in $removed} {
      lappend sinks {*}[sinks_after $load $removed]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Decide how each chosen cell comes off
# A cell is removed, but one that stands alone on an input port's net is made the port's plain buffer instead
# when its removal would leave the port on anything but a single buffer. Returns a list of {cell action}.
proc hold_cell_actions {block cells} {
  set swapped {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set loads [lmap iterm [[$bterm getNet] getITerms] {
      expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? [$iterm getInst] : [continue]}
    }]
    if {[llength $loads] != 1 || [[lindex $loads 0] getName] ni $cells} continue
    set sinks [sinks_after [lindex $loads 0] $cells]
    if {[llength $sinks] != 1 || ![string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
      lappend swapped [[lindex $loads 0] getName]
    }
  }
  return [lmap cell $cells { list $cell [expr {$cell in $swapped ? "swap" : "remove"}] }]
}

# Take hold cells out, or make them plain buffers
# actions is a list of {cell action}. Returns a record of each cell, {cell master x y action loads}, where loads
# are the {instance pin} pairs that it drove, so that it can be put back.
proc remove_hold_cells {block actions name} {
  if {![llength $actions]} {
    return {}
  }
  set records {}
  set removed {}
  set swapped {}
  foreach item $actions {
    lassign $item cell action
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      error "hold trim: no cell $cell"
    }
    set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
      expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] : [continue]}
    }]
    lassign [$inst getLocation] x y
    lappend records [list $cell [[$inst getMaster] getName] $x $y $action $loads]
    lappend [expr {$action eq "swap" ? "swapped" : "removed"}] $cell
  }

  global_route -start_incremental
  set touched {}
  foreach cell $swapped {
    set inst [$block findInst $cell]
    $inst swapMaster [[ord::get_db] findMaster $::plain_port_buffer]
    lappend touched [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
  }
  if {[llength $removed]} {
    remove_buffers {*}[get_cells $removed]
  }
  foreach cell $removed {
    if {[$block findInst $cell] ne "NULL"} {
      error "hold trim: $cell was not removed"
    }
  }
  foreach record $records {
    foreach load [lindex $record 5] {
      lassign $load inst pin
      if {$inst in $removed} continue
      set net [[[$block findInst $inst] findITerm $pin] getNet]
      if {$net ne "NULL"} {
        lappend touched $net
      }
    }
  }
  reroute_edits $block [lsort -unique $touched] $swapped $name
  return $records
}

# Put cells back where they stood, on the pins that each drove
proc restore_hold_cells {block records name} {
  set dbu [$block getDefUnits]
  global_route -start_incremental
  set touched {}
  set new_cells {hold_restored*}
  foreach record $records {
    lassign $record cell master x y action loads
    if {$action eq "swap"} {
      set inst [$block findInst $cell]
      $inst swapMaster [[ord::get_db] findMaster $master]
      lappend touched [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
      lappend new_cells $cell
      continue
    }
    set pins {}
    foreach load $loads {
      lassign $load inst pin
      lappend touched [[[$block findInst $inst] findITerm $pin] getNet]
      lappend pins [sta::find_pin $inst/$pin]
    }
    insert_buffer -buffer_cell $master -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name hold_restored -net_name hold_restored_net
  }
  reroute_edits $block [lsort -unique $touched] $new_cells $name
}

# Worst hold of the inputs behind a cell, over the sessions
proc ports_hold {sessions ports} {
  set worst ""
  foreach port $ports {
    set hold [hold_without $sessions $port {}]
    if {$hold ne "" && ($worst eq "" || $hold < $worst)} {
      set worst $hold
    }
  }
  return $worst
}

# First round: every hold cell behind the inputs, with a margin
proc trim_input_hold {block margin name} {
  lassign [time_layout $name] sessions listed
  set ::hold_before [dict get [session_slacks $sessions] hold]
  set chosen [choose_hold_cells $listed [dict keys [dict get $listed cells]] $margin 0]
  set actions [hold_cell_actions $block [lmap item $chosen { lindex $item 0 }]]

  set report [open $::reports/$::stage.$name.rpt w]
  puts $report [format "%-18s %-8s %10s  %s" cell action left inputs]
  foreach item $chosen action $actions {
    lassign $item cell left
    puts $report [format "%-18s %-8s %10.2f  %s" $cell [lindex $action 1] $left [dict get $listed cells $cell]]
  }
  close $report
  puts "hold trim, $name: [llength $chosen] of [dict size [dict get $listed cells]] hold cells behind the inputs\
    taken off, [llength [lsearch -all -index 1 $actions swap]] of them made port buffers"
  remove_hold_cells $block $actions $name
}

# Last round: one more cell an input, tried on the routed layout
# The cells whose removal leaves every path through them at least margin - window, one an input, come off. The
# merged nets are routed again and timed, and a cell comes back wherever the worst hold of an input behind it is
# then below margin. Every tried cell, put back or not, is timed again after each round of putting back, up to
# rounds times.
proc probe_input_hold {block margin window rounds name} {
  lassign [time_layout $name] sessions listed
  set cell_ports [dict get $listed cells]
  set candidates [lmap cell [dict keys $cell_ports] {
    expr {[[[$block findInst $cell] getMaster] getName] eq $::plain_port_buffer ? [continue] : $cell}
  }]
  set chosen [choose_hold_cells $listed $candidates [expr {$margin - $window}] 1]
  set actions [hold_cell_actions $block [lmap item $chosen { lindex $item 0 }]]
  set predicted [dict create]
  foreach item $chosen {
    dict set predicted {*}$item
  }
  puts "hold probe, $name: [llength $chosen] cells tried off the inputs"
  set records [remove_hold_cells $block $actions $name]

  set report [open $::reports/$::stage.$name.rpt w]
  puts $report [format "%-18s %-22s %-7s %10s %10s %10s  %-20s %s" cell master action predicted measured final \
    result inputs]
  set kept $records
  set restored {}
  set measures [dict create]
  for {set round 1} {[llength $records]} {incr round} {
    lassign [time_layout $name.$round] sessions listed
    set failing {}
    set passing {}
    foreach record $records {
      set cell [lindex $record 0]
      set measured [ports_hold $sessions [dict get $cell_ports $cell]]
      if {$measured eq ""} {
        error "no session times the hold of the inputs behind $cell after it came off"
      }
      dict set measures $cell $measured
      if {$record ni $kept} continue
      if {$measured < $margin} {
        lappend failing $record
      } else {
        lappend passing $record
      }
    }
    if {![llength $failing]} break
    if {$round > $rounds} {
      error "hold probe: [llength $failing] cells still leave an input below $margin ps after $rounds rounds"
    }
    foreach record $failing {
      lappend restored [concat $record [dict get $measures [lindex $record 0]] $round]
    }
    restore_hold_cells $block $failing $name.restore.$round
    set kept $passing
  }
  foreach record $kept {
    lassign $record cell master x y action
    puts $report [format "%-18s %-22s %-7s %10.2f %10.2f %10.2f  %-20s %s" $cell $master $action \
      [dict get $predicted $cell] [dict get $measures $cell] [dict get $measures $cell] off \
      [dict get $cell_ports $cell]]
  }
  foreach record $restored {
    lassign $record cell master x y action loads measured round
    puts $report [format "%-18s %-22s %-7s %10.2f %10.2f %10.2f  %-20s %s" $cell $master $action \
      [dict get $predicted $cell] $measured [dict get $measures $cell] "back after round $round" \
      [dict get $cell_ports $cell]]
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
# Every hold cell in an input's fan-out cone is a candidate, on every branch and to every endpoint, the one at the
# port and the last of a chain included, and it is judged on every hold path through it, those from registers too.
# Paths with more than 200 ps of hold are not listed, which no cell's removal comes near. A cell at the port whose
# removal would leave the port on logic becomes the port buffer that the ECO stage gives a bare port.
#
# Every input keeps 2.1 ps of hold above the uncertainty, so that a later reroute or metal change near a port can
# take that much (top-53) and still pass. The first round predicts and may take several cells from a path, so it
# keeps another 2.1 ps for routing the merged nets again, which moved an input's hold by -2.1 to +0.8 ps on
# top-53. The second tries one more cell an input where every path through it is predicted within 1 ps of the
# margin, since one merged cell moved an input's hold by -0.3 to +0.8 ps on top-57, and puts back each that the
# routed layout then reads below the margin. Its last timing is that of the saved layout.
set port_hold_margin 2.1
set hold_path_window 200
set plain_port_buffer BUFx4f_ASAP7_75t_R
trim_input_hold $block [expr {$port_hold_margin + 2.1}] hold_trim
set final_sessions [probe_input_hold $block $port_hold_margin 1.0 3 hold_probe]
check_input_hold $final_sessions $port_hold_margin
check_trimmed_hold $final_sessions $hold_before $port_hold_margin
