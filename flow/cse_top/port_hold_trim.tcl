# Port input hold cells

source flow/cse_top/hold_chains.tcl

# Take surplus hold cells off the inputs and route the merged nets again
# The layout is timed on the kit's extraction. Behind each input port the cells of its chain are taken out,
# largest first and at most per_input of them, while the input's hold at both corners stays at least margin.
# The cell at the port stays as the port's buffer.
proc trim_input_hold {block margin per_input name} {
  set def $::build/$::stage.$name.def
  write_def $def
  read_kit_parasitics $def [file rootname $def].spef
  set report [open $::reports/$::stage.$name.rpt w]
  puts $report [format "%-20s %6s %6s %6s %6s  %s" port cells kept fast slow removed]
  set trimmed {}
  set drivers {}
  foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if {$port_name in {core_clk fabric_clk}} continue
    set chain [hold_chain $block $port_name]
    if {[llength $chain] < 2} continue

    # Time the input at both corners
    set slack [dict create]
    set delays [dict create]
    foreach scene {fast slow} {
      set paths [find_timing_paths -from $port -path_delay min -scene $scene -group_path_count 1]
      if {![llength $paths]} {
        error "no hold path from $port_name at the $scene corner"
      }
      dict set slack $scene [get_property [lindex $paths 0] slack]
      dict set delays $scene [point_delays [lindex $paths 0]]
    }

    # Take cells out, largest first
    set candidates {}
    foreach inst [lrange $chain 1 end] {
      set cell [$inst getName]
      if {![dict exists $delays fast $cell] || ![dict exists $delays slow $cell]} {
        error "hold cell $cell of $port_name is not on its worst hold paths"
      }
      lappend candidates [list $inst [dict get $delays fast $cell] [dict get $delays slow $cell]]
    }
    set fast [dict get $slack fast]
    set slow [dict get $slack slow]
    set removed {}
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      lassign $candidate inst fast_delay slow_delay
      if {[llength $removed] < $per_input && $fast - $fast_delay >= $margin && $slow - $slow_delay >= $margin} {
        set fast [expr {$fast - $fast_delay}]
        set slow [expr {$slow - $slow_delay}]
        lappend removed [$inst getName]
      }
    }
    puts $report [format "%-20s %6d %6d %6.1f %6.1f  %s" $port_name [llength $chain] \
      [expr {[llength $chain] - [llength $removed]}] $fast $slow $removed]
    if {[llength $removed]} {
      lappend trimmed {*}$removed
      foreach inst $chain {
        if {[$inst getName] ni $removed} {
          lappend drivers $inst
        }
      }
    }
  }
  close $report
  puts "hold trim, $name: [llength $trimmed] cells taken off the inputs"
  if {![llength $trimmed]} {
    return
  }

  # Route the merged nets again
  set cells [get_cells $trimmed]
  if {[llength $cells] != [llength $trimmed]} {
    error "hold trim: [llength $cells] of [llength $trimmed] cells found"
  }
  global_route -start_incremental
  remove_buffers {*}$cells
  set touched {}
  foreach inst [lsort -unique $drivers] {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && $net ni $touched} {
      lappend touched $net
    }
  }
  reroute_edits $block $touched {} $name
}

# Trim in two rounds
# Repair adds delay cells on estimated wires in the tree stage and again on the router's extraction, each with a
# margin for its own error, so an input can end with a cell or two more than it needs. The kit's extraction is
# read instead of the router's, which misjudges an input's hold by up to 9 ps either way, and on it this timer
# reads the inputs' hold within 0.3 ps of the sign-off. The first round may take several cells from a chain and
# keeps 2 ps, because routing the merged nets again moved an input's hold by -2.1 to +0.8 ps on top-53. The
# second takes at most one more cell from each input and keeps 1 ps, because one merged cell moved the sign-off's
# hold by -0.7 to +0.1 ps against this reading on top-54, where a margin of 0.5 ps left particle_data[18] at
# -0.1 ps.
trim_input_hold $block 2.0 1000 hold_trim
trim_input_hold $block 1.0 1 hold_trim_last
