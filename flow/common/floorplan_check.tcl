# Floorplan check procedures of both levels

# Read the views and the layout named by the caller
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set passed 0
set failed 0

proc judge {name ok detail} {
  global passed failed
  if {$ok} {
    puts "check: PASS $name: $detail"
    incr passed
  } else {
    puts "check: FAIL $name: $detail"
    incr failed
  }
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc first {items} {
  if {[llength $items] > 3} {
    return "[join [lrange $items 0 2] {; }] and [expr {[llength $items] - 3}] more"
  }
  join $items "; "
}

# Nearest die edge of a pin; a tie goes to the edge named first
proc pin_edge {bterm {first west}} {
  global die_w die_h
  set box [$bterm getBBox]
  set distances [list \
    west [um [$box xMin]] east [expr {$die_w - [um [$box xMax]]}] \
    south [um [$box yMin]] north [expr {$die_h - [um [$box yMax]]}]]
  set best $first
  foreach {edge distance} $distances {
    if {$distance < [dict get $distances $best]} {
      set best $edge
    }
  }
  return $best
}

# Nets of the DEF whose routing names one of the layers
proc def_net_layers {path layers} {
  set found {}
  set pattern "\\m([join $layers |])\\M"
  set handle [open $path]
  set in_nets 0
  set net_name ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets} {
      regexp {^\s*-\s+(\S+)} $line -> net_name
      if {[regexp $pattern $line -> layer_name]} {
        lappend found "$net_name on $layer_name"
      }
    }
  }
  close $handle
  return $found
}

# Layer ranges that a level's flow scripts give set_routing_layers, as script, option and range
proc routing_settings {folder} {
  set settings {}
  foreach script [glob -nocomplain [file join $folder *.tcl]] {
    set handle [open $script]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
        foreach {option range} $arguments {
          lappend settings [list [file tail $script] $option $range]
        }
      }
    }
    close $handle
  }
  return $settings
}

# Give the count and fail the session when any item failed
proc finish_checks {} {
  global passed failed
  puts "check: $passed passed, $failed failed"
  if {$failed} {
    exit 1
  }
}
