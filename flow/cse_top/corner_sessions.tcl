# Timing in a session for each mode and corner

# Each session reads the written layout with one corner's libraries, as the sign-off does, so that every port
# budget counts from the reference register chosen at that corner (flow/cse_top/corner_timing.tcl). The
# functional mode is read with the flow's scan-free constraints, which also time the scan inputs, and the shift
# mode with its own. OpenROAD times them, as it times the sign-off: this session's timer reads the port paths
# 0.04 to 0.06 ps lower, from the delay that it gives the port's own net and from its choice of the reference
# register, and on top-57 it put back particle_data[23]'s cell at -0.01 ps where OpenROAD read +0.03 ps.
set ::corner_sessions [list \
  func fast $::env(SDC) 1 \
  func slow $::env(SDC) 1 \
  shift fast $::env(SHIFT_SDC) 0 \
  shift slow $::env(SHIFT_SDC) 0]

# Run the sessions side by side on a layout and its parasitics
# Returns {MODE/CORNER {inputs {PORT {slack S cells {CELL DELAY ...}}} setup WNS hold WNS}}, in ps. With a window,
# each session also lists the hold paths through the inputs' hold cells (flow/cse_top/corner_timing.tcl).
proc time_sessions {def spef name {window ""}} {
  set count [expr {[llength $::corner_sessions] / 4}]
  set threads [expr {max(1, $::env(ROUTE_THREADS) / $count)}]
  set pipes {}
  foreach {mode corner sdc scan_free} $::corner_sessions {
    set out $::build/$::stage.$name.$mode.$corner
    set ::env(CORNER_DEF) $def
    set ::env(CORNER_SPEF) $spef
    set ::env(CORNER) $corner
    set ::env(CORNER_SDC) $sdc
    set ::env(CORNER_SCAN_FREE) $scan_free
    set ::env(CORNER_OUT) $out
    if {$window ne ""} {
      set ::env(CORNER_HOLD_WINDOW) $window
    } else {
      unset -nocomplain ::env(CORNER_HOLD_WINDOW)
    }
    lappend pipes $mode/$corner $out [open "|openroad -threads $threads -no_splash -exit \
      flow/cse_top/corner_timing.tcl >& $out.log" w]
  }
  set failed {}
  foreach {session out pipe} $pipes {
    if {[catch {close $pipe} message]} {
      lappend failed "$session ($out.log: $message)"
    }
  }
  if {[llength $failed]} {
    error "timing sessions failed: [join $failed {; }]"
  }

  unset -nocomplain ::env(CORNER_HOLD_WINDOW)

  return [read_sessions [lmap {session out pipe} $pipes { list $session $out }]]
}

# Read the hold paths that the sessions of a layout listed
# Returns {cells {CELL {PORT ...}} setup {CELL SLACK} paths {{SESSION SLACK START END {CELL DELAY ...}} ...}}, in
# ps, where setup is the worst setup slack through the cell in any session.
proc read_hold_paths {name} {
  set cells [dict create]
  set setup [dict create]
  set paths {}
  foreach {mode corner sdc scan_free} $::corner_sessions {
    set session $mode/$corner
    set out $::build/$::stage.$name.$mode.$corner
    set handle [open $out.hold_cells.tsv]
    foreach line [split [string trim [read $handle]] \n] {
      set fields [lassign [split $line \t] cell slack]
      if {![llength $fields] || ![string is double -strict $slack]} {
        error "unparsed line '$line' in $out.hold_cells.tsv"
      }
      if {[dict exists $cells $cell]} {
        lappend fields {*}[dict get $cells $cell]
        set slack [expr {min($slack, [dict get $setup $cell])}]
      }
      dict set cells $cell [lsort -dictionary -unique $fields]
      dict set setup $cell $slack
    }
    close $handle
    set handle [open $out.hold_paths.tsv]
    foreach line [split [string trim [read $handle]] \n] {
      if {$line eq ""} continue
      set fields [split $line \t]
      lassign $fields slack start end
      if {![string is double -strict $slack] || [llength $fields] < 4} {
        error "unparsed line '$line' in $out.hold_paths.tsv"
      }
      set delays [dict create]
      foreach field [lrange $fields 3 end] {
        if {![regexp {^(.+)=(-?[0-9.]+)$} $field -> cell delay]} {
          error "unparsed field '$field' in $out.hold_paths.tsv"
        }
        dict set delays $cell $delay
      }
      lappend paths [list $session $slack $start $end $delays]
    }
    close $handle
  }
  return [dict create cells $cells setup $setup paths $paths]
}

# Read the figures that the sessions wrote
# outs is a list of {MODE/CORNER PREFIX}. Returns the figures as time_sessions does.
proc read_sessions {outs} {
  set found [dict create]
  foreach item $outs {
    lassign $item session out
    set inputs [dict create]
    set handle [open $out.inputs.tsv]
    foreach line [split [string trim [read $handle]] \n] {
      set fields [split $line \t]
      set cells [dict create]
      foreach field [lrange $fields 3 end] {
        if {![regexp {^(.+)=(-?[0-9.]+)$} $field -> cell delay]} {
          error "unparsed field '$field' in $out.inputs.tsv"
        }
        dict set cells $cell $delay
      }
      if {![string is double -strict [lindex $fields 1]]} {
        error "unparsed line '$line' in $out.inputs.tsv"
      }
      dict set inputs [lindex $fields 0] [dict create slack [lindex $fields 1] cells $cells]
    }
    close $handle
    dict set found $session inputs $inputs
    set handle [open $out.slack.tsv]
    foreach line [split [string trim [read $handle]] \n] {
      lassign [split $line \t] check worst total
      if {$check ni {setup hold} || ![string is double -strict $worst]} {
        error "unparsed line '$line' in $out.slack.tsv"
      }
      dict set found $session $check $worst
    }
    close $handle
    foreach check {setup hold} {
      if {![dict exists $found $session $check]} {
        error "no $check slack in $out.slack.tsv"
      }
    }
  }
  return $found
}

# An input's hold with some of its cells taken out, at the worst of the sessions that time it
# Each session's slack less the delays that its worst path gives those cells. Empty when no session times the input.
proc hold_without {sessions port removed} {
  set worst ""
  dict for {session figures} $sessions {
    if {![dict exists $figures inputs $port]} continue
    set slack [dict get $figures inputs $port slack]
    foreach cell $removed {
      if {![dict exists $figures inputs $port cells $cell]} {
        error "hold cell $cell of $port is not on its worst hold path in $session"
      }
      set slack [expr {$slack - [dict get $figures inputs $port cells $cell]}]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup and hold over the sessions
proc session_slacks {sessions} {
  set slacks {}
  foreach check {setup hold} {
    lappend slacks $check [tcl::mathfunc::min {*}[lmap {session figures} $sessions { dict get $figures $check }]]
  }
  return $slacks
}

# Check every timed input against a margin
proc check_input_hold {sessions margin} {
  set ports [lsort -unique [concat {*}[lmap {session figures} $sessions { dict keys [dict get $figures inputs] }]]]
  set short {}
  foreach port $ports {
    set hold [hold_without $sessions $port {}]
    if {$hold < $margin} {
      lappend short [format "%s %.2f ps" $port $hold]
    }
  }
  if {[llength $short]} {
    error "input hold below the ports' $margin ps margin: [join $short {, }]"
  }
  puts "hold trim: all [llength $ports] timed inputs keep at least $margin ps of hold"
}

# Check that the trim left no hold path worse than before it, or than the ports' margin
proc check_trimmed_hold {sessions before margin} {
  set after [dict get [session_slacks $sessions] hold]
  if {$after < min($before, $margin)} {
    error [format "hold trim: worst hold %.2f ps after the trim, %.2f ps before it" $after $before]
  }
  puts [format "hold trim: worst hold %.2f ps after the trim, %.2f ps before it" $after $before]
}
