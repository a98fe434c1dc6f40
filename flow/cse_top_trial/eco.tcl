# Trial metal change on the routed top

set build   $::env(BUILD_DIR)
set base    $::env(BASE_DIR)
set stage   eco
set reports $build/reports
file mkdir $reports

# Compare the rebuilt base with the released digest
# A difference stops the change here, because its masks would not fit the released base layers.
if {[catch {exec python3 checks/base_digest/base_digest.py compare --def $base/final.def --level cse_top \
    --digest $::env(BASE_DIGEST) 2>@1} message]} {
  puts $message
  error "the rebuilt base differs from $::env(BASE_DIGEST)"
}
puts $message

# Read the released routed top
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $base/final.odb
source $::env(PNR_HOOKS)
source flow/common/held_routing.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_thread_count $::env(ROUTE_THREADS)

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc find_one {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] cells match $pattern, not one"
  }
  return [lindex $found 0]
}

# Record each edit, so that the nets that it touches are routed again
set changed [dict create]
set edits {}
proc touch {net} {
  dict set ::changed [$net getName] $net
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  touch $net
  lappend ::edits [format "%s/%s %s -> %s" [$inst getName] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

# Keep the list of cells and places to compare at the end
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    lappend places [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  lsort -index 0 $places
}
set places_before [cell_places]

# Set the metal revision
# Each bit's net moves from one tie cell of its pair to the other.
set revision 0
for {set bit 0} {$bit < 4} {incr bit} {
  set high [find_one "*g_metal_revision*${bit}*.u_bit.u_tie_high"]
  set low [find_one "*g_metal_revision*${bit}*.u_bit.u_tie_low"]
  set high_pin [output_of $high]
  set low_pin [output_of $low]
  set high_loads [expr {[$high_pin getNet] eq "NULL" ? 0 : [llength [[$high_pin getNet] getITerms]] - 1}]
  set low_loads [expr {[$low_pin getNet] eq "NULL" ? 0 : [llength [[$low_pin getNet] getITerms]] - 1}]
  if {($high_loads > 0) == ($low_loads > 0)} {
    error "metal revision bit $bit: both or neither of its tie cells drive the read logic"
  }
  set value [expr {$high_loads > 0}]
  set wanted [expr {($::env(METAL_REVISION) >> $bit) & 1}]
  if {$value != $wanted} {
    lassign [expr {$wanted ? [list $low_pin $high_pin] : [list $high_pin $low_pin]}] from to
    set bit_net [$from getNet]
    set idle [$to getNet]
    move_pin $to $bit_net
    if {$idle ne "NULL"} {
      move_pin $from $idle
    }
    puts "eco: metal revision bit $bit from $value to $wanted, [$bit_net getName] moved to [[$to getInst] getName]"
  }
  set revision [expr {$revision | ($wanted << $bit)}]
}
if {$revision != $::env(METAL_REVISION)} {
  error "metal revision reads $revision, not $::env(METAL_REVISION)"
}

# Write the edits and the spares taken, none in this change
set handle [open $reports/eco.edits.rpt w]
foreach edit $edits {
  puts $handle $edit
}
close $handle
set handle [open $reports/eco.spares.rpt w]
puts $handle "spare\tcell\tx_um\ty_um\tuse"
close $handle
puts "eco: [llength $edits] pin edits, [dict size $changed] nets changed"

set handle [open $build/eco.changed.nets w]
puts $handle [join [dict keys $changed] \n]
close $handle

# Take the changed nets' wiring off and write the connected layout
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $build/eco.connect.def

# Route the changed nets on M1 and M2 with every other net held
# Each pair stands in the row of its reader, so no new wire crosses the rails and V2 and above stay as
# they are.
set routed [dict values $changed]
puts "eco: [hold_wiring $block $routed] nets held"
route_regular $block $routed $::env(ECO_BOTTOM_LAYER) $::env(ECO_TOP_LAYER) eco.routed

# Check that no cell moved, changed or came or went
set places_after [cell_places]
if {$places_after ne $places_before} {
  set before [dict create]
  foreach entry $places_before {
    dict set before [lindex $entry 0] $entry
  }
  foreach entry $places_after {
    if {![dict exists $before [lindex $entry 0]] || [dict get $before [lindex $entry 0]] ne $entry} {
      error "the change moved or altered cell [lindex $entry 0]"
    }
  }
  error "the change removed a cell"
}
puts "eco: [llength $places_after] cells, none added, removed, moved or resized"
