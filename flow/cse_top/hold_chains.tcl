# Hold cells behind the input ports

# Measure a path's cell delays
# Each output pin's arrival less that of the output pin or port before it, so a cell's delay includes the wire
# into it.
proc point_delays {path} {
  set delays [dict create]
  set before ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port] && $before ne ""} {
      dict set delays [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $before}]
    }
    if {[get_property $pin direction] eq "output" || [get_property $pin is_port]} {
      set before $arrival
    }
  }
  return $delays
}

# Follow a port's single-fanout chain of hold cells
proc hold_chain {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set chain {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == ($net eq [$bterm getNet])} {
    set loads [lmap iterm [$net getITerms] {
      expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : [continue]}
    }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match hold* [$inst getName]]} break
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}

# Index the listed hold paths by cell
# Returns {CELL {INDEX ...}}, the indices of the paths through each cell in every session.
proc paths_by_cell {listed} {
  set by_cell [dict create]
  set index 0
  foreach path [dict get $listed paths] {
    lassign $path session slack start end delays
    foreach cell [dict keys $delays] {
      dict lappend by_cell $cell $index
    }
    incr index
  }
  return $by_cell
}

# Hold left on a cell's paths with it and the taken cells out
# loss holds the delay already taken off each path, by its index.
proc hold_left {listed by_cell loss cell} {
  set left ""
  foreach index [dict get $by_cell $cell] {
    lassign [lindex [dict get $listed paths] $index] session slack start end delays
    set after [expr {$slack - [dict get $delays $cell] - ([dict exists $loss $index] ? [dict get $loss $index] : 0)}]
    if {$left eq "" || $after < $left} {
      set left $after
    }
  }
  return $left
}

# Choose hold cells to take out while every path through them keeps floor
# Cells are tried in order of their worst setup slack, so that the cells on the tightest setup paths come off
# first, and each is taken when every listed path through it, in every session, still has floor once it and the
# cells already taken are out. A cell with no listed path is left, since its hold is not judged. With single set,
# at most one cell an input is taken. Returns a list of {cell left}.
proc choose_hold_cells {listed candidates floor single} {
  set by_cell [paths_by_cell $listed]
  set order [lsort -real -index 1 [lsort -dictionary -index 0 [lmap cell $candidates {
    expr {[dict exists $by_cell $cell] ? [list $cell [dict get $listed setup $cell]] : [continue]}
  }]]]

  set loss [dict create]
  set ports_taken {}
  set chosen {}
  foreach item $order {
    set cell [lindex $item 0]
    set ports [dict get $listed cells $cell]
    if {$single && [llength [lmap port $ports { expr {$port in $ports_taken ? $port : [continue]} }]]} continue
    set left [hold_left $listed $by_cell $loss $cell]
    if {$left < $floor} continue
    foreach index [dict get $by_cell $cell] {
      set delay [dict get [lindex [dict get $listed paths] $index 4] $cell]
      dict set loss $index [expr {([dict exists $loss $index] ? [dict get $loss $index] : 0) + $delay}]
    }
    lappend ports_taken {*}$ports
    lappend chosen [list $cell $left]
  }
  return $chosen
}
