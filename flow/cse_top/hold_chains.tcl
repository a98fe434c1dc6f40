# Hold cell chains behind the input ports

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
