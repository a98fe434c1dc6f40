# Metal revision 2 of the released top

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

proc um {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  return "[um $x] [um $y]"
}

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

# Trace a net back through buffers and inverters to the flop or port that drives it
# Returns the source's name and the count of inversions, a flop's QN counting as one.
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [output_of [[lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      return [list [$inst getName] [expr {$inversions + ([[$driver getMTerm] getName] eq "QN")}]]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return [list [$inst getName] $inversions]
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no source within 32 cells of [$net getName]"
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

# F1: withdraw the status request during a fabric reset
# The request's next state is (fabric_alive | req) & rst_n & ~ack_sync, one OA211 gate. Its feedback pin moves onto
# the fabric_alive net, which leaves fabric_alive & rst_n & ~ack_sync, revision 2's rule, with no cell.
set request [find_one u_ctrl.u_status_send.req*]
set gate [[lindex [lmap iterm [[[$request findITerm D] getNet] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
if {![string match OA211x* [[$gate getMaster] getName]]} {
  error "the status request's next state comes from [$gate getName] ([[$gate getMaster] getName]), not an OA211 gate"
}
set feedback ""
set partner ""
foreach pin {A1 A2} {
  lassign [source_of [[$gate findITerm $pin] getNet]] source inversions
  puts "eco: F1 [$gate getName]/$pin from $source, [expr {$inversions % 2 ? "inverted" : "true"}]"
  if {$source eq [$request getName] && $inversions % 2 == 0} {
    set feedback $pin
  } elseif {[string match *fabric_reset_sync* $source] && $inversions % 2 == 0} {
    set partner $pin
  }
}
if {$feedback eq "" || $partner eq ""} {
  error "the OR pins of [$gate getName] are not the request and fabric_alive"
}
move_pin [$gate findITerm $feedback] [[$gate findITerm $partner] getNet]

# F2: clear DROPPED in the cycle of the clear and the next
# Every counter's next state takes the count enable ~clear_counters & rst_n, through a tree of buffers and
# inverters. The pins of that tree that feed DROPPED's logic alone move to a new enable that also holds a spare
# flop's copy of the clear one cycle late.
set clear [find_one u_ctrl.u_cfg_receive.clear_counters*]
set clear_inverted [[$clear findITerm QN] getNet]
set enable_gates {}
foreach iterm [$clear_inverted getITerms] {
  if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
    lappend enable_gates [$iterm getInst]
  }
}
if {[llength $enable_gates] != 1 || ![string match AND2x* [[[lindex $enable_gates 0] getMaster] getName]]} {
  error "clear_counters does not reach the counters through one AND2 gate"
}
set enable [[output_of [lindex $enable_gates 0]] getNet]
puts "eco: F2 count enable [$enable getName] from [[lindex $enable_gates 0] getName]"

# Find which registers each cell's output reaches
array set reaches {}
proc reaches {inst} {
  set key [$inst getName]
  if {[info exists ::reaches($key)]} {
    return $::reaches($key)
  }
  set ::reaches($key) {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
        lappend found [$cell getName]
      } else {
        lappend found {*}[reaches $cell]
      }
    }
    if {[llength [[$iterm getNet] getBTerms]]} {
      lappend found port
    }
  }
  set ::reaches($key) [lsort -unique $found]
}

# Walk the enable tree and sort its loads
# A load whose cone reaches DROPPED's registers alone is moved, by the polarity of its net. A buffer or inverter
# that also reaches other registers is walked through; any other shared load stops the change.
set dropped_pins {0 {} 1 {}}
set queue [list [list $enable 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net polarity
  set queue [lrange $queue 1 end]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set cell [$load getInst]
    set dropped 0
    set other 0
    foreach register [reaches $cell] {
      if {[string match u_frame.dropped_count* $register]} {
        incr dropped
      } else {
        incr other
      }
    }
    if {$dropped == 0} continue
    set master [[$cell getMaster] getName]
    if {$other == 0} {
      dict lappend dropped_pins $polarity $load
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend queue [list [[output_of $cell] getNet] [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]]
    } else {
      error "[$cell getName] ($master) feeds DROPPED and other registers from the count enable"
    }
  }
}
set dropped_registers 0
foreach inst [$block getInsts] {
  if {[string match u_frame.dropped_count* [$inst getName]] && [[$inst getMaster] isSequential]} {
    incr dropped_registers
  }
}
puts "eco: F2 enable pins of DROPPED's logic: [llength [dict get $dropped_pins 0]] true, [llength [dict get $dropped_pins 1]] inverted,\
  for $dropped_registers registers"
if {$dropped_registers != 32} {
  error "found $dropped_registers DROPPED registers, not 32"
}

# Find the nearest cluster on core_clk with the spares that the fix takes
set needed {flop_0 inv1_0 oa22_0 nand2_0 buf4_0 buf2_0}
proc spare_unused {inst} {
  regexp {^spare_([^_]+)_} [$inst getName] -> cluster
  set tie [[$::block findInst spare_${cluster}_tie] findITerm L]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set name [$mterm getName]
    if {[$iterm isInputSignal] && $name ni {SE SI CLK} && [$iterm getNet] ne [$tie getNet]} {
      return 0
    }
    if {[$iterm isOutputSignal] && $name ne "QN" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}
lassign [$clear getLocation] clear_x clear_y
set best ""
set best_distance ""
foreach tie [$block getInsts] {
  if {![regexp {^spare_([^_]+)_tie$} [$tie getName] -> cluster] || $cluster eq "ahb"} continue
  set cells {}
  foreach kind $needed {
    set inst [$block findInst spare_${cluster}_$kind]
    if {$inst eq "NULL" || ![spare_unused $inst]} {
      set cells {}
      break
    }
    lappend cells $inst
  }
  if {![llength $cells]} continue
  lassign [$tie getLocation] x y
  set distance [expr {hypot($x - $clear_x, $y - $clear_y)}]
  if {$best_distance eq "" || $distance < $best_distance} {
    set best $cluster
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "no spare cluster on core_clk has the cells of the F2 fix free"
}
foreach kind $needed {
  set spare($kind) [$block findInst spare_${best}_$kind]
}
puts "eco: F2 takes cluster $best, [um $best_distance] um from [$clear getName]"

# Check that the spare flop and DROPPED's registers are clocked by no gate
# The copy of the clear is then taken at every edge at which the counters take their next state.
set clocked {}
foreach inst [$block getInsts] {
  if {[string match u_frame.dropped_count* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend clocked $inst
  }
}
foreach inst [concat $spare(flop_0) $clocked] {
  lassign [source_of [[$inst findITerm CLK] getNet]] source inversions
  if {$source ne "core_clk"} {
    error "[$inst getName] is clocked from $source, not straight from the core_clk port"
  }
}
puts "eco: F2 [$spare(flop_0) getName] and [llength $clocked] DROPPED registers clocked from core_clk through buffers alone"

# Connect the spares
# The enable arrives late, from the core reset's synchronizer, so it passes as few gates of the fix as it can. The
# OA22 gate, with both inputs of each pair joined, is an AND of the enable and the late clear's inverse, and drives a
# buffer for the true pins west of the cluster and one for those east of it. The NAND gate gives the inverted pins
# their enable. Driven straight from the OA22 gate, the 30 true pins took 108 ps of its delay.
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}
set clear_true [new_net eco2_clear_counters]
set keep_inverted [new_net eco2_dropped_enable_n]
set keep [new_net eco2_dropped_enable]
set keep_west [new_net eco2_dropped_enable_west]
set keep_east [new_net eco2_dropped_enable_east]
set late_inverted [[$spare(flop_0) findITerm QN] getNet]
move_pin [$spare(inv1_0) findITerm A] $clear_inverted
move_pin [$spare(inv1_0) findITerm Y] $clear_true
move_pin [$spare(flop_0) findITerm D] $clear_true
foreach pin {A1 A2} {
  move_pin [$spare(oa22_0) findITerm $pin] $enable
}
foreach pin {B1 B2} {
  move_pin [$spare(oa22_0) findITerm $pin] $late_inverted
}
move_pin [$spare(oa22_0) findITerm Y] $keep
move_pin [$spare(nand2_0) findITerm A] $enable
move_pin [$spare(nand2_0) findITerm B] $late_inverted
move_pin [$spare(nand2_0) findITerm Y] $keep_inverted
move_pin [$spare(buf4_0) findITerm A] $keep
move_pin [$spare(buf4_0) findITerm Y] $keep_west
move_pin [$spare(buf2_0) findITerm A] $keep
move_pin [$spare(buf2_0) findITerm Y] $keep_east

# Move DROPPED's enable pins
lassign [$spare(oa22_0) getLocation] split_x
set east 0
set west 0
foreach load [dict get $dropped_pins 1] {
  move_pin $load $keep_inverted
}
foreach load [dict get $dropped_pins 0] {
  lassign [[$load getInst] getLocation] x
  if {$x > $split_x} {
    move_pin $load $keep_east
    incr east
  } else {
    move_pin $load $keep_west
    incr west
  }
}
puts "eco: F2 enable pins moved, [llength [dict get $dropped_pins 1]] inverted, $east east and $west west"
foreach net [list $clear_true $keep_inverted $keep $keep_west $keep_east] {
  $net setDoNotTouch 1
}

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

# Write the edits and the spares taken
set handle [open $reports/eco.edits.rpt w]
foreach edit $edits {
  puts $handle $edit
}
close $handle
set handle [open $reports/eco.spares.rpt w]
puts $handle "spare\tcell\tx_um\ty_um\tuse"
foreach {kind use} {inv1_0 "clear_counters made true" flop_0 "clear_counters one cycle late" \
    oa22_0 "enable of DROPPED" nand2_0 "enable of DROPPED, inverted" buf4_0 "enable of DROPPED, west" \
    buf2_0 "enable of DROPPED, east"} {
  puts $handle [join [list [$spare($kind) getName] [[$spare($kind) getMaster] getName] {*}[place_of $spare($kind)] $use] \t]
}
close $handle
puts "eco: [llength $edits] pin edits, [dict size $changed] nets changed"
puts [exec cat $reports/eco.spares.rpt]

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

# Route the changed nets on M2 and M3 with every other net held
# Only the first metals and their vias then change. The tie pair of bit 1 stands a row below its loads, so that bit's
# net needs M3 to cross the rails between the rows, as the base's net does.
set routed [dict values $changed]
puts "eco: [hold_wiring $block $routed] nets held"
route_regular $block $routed M2 M3 eco.routed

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
