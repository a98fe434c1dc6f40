# Metal revision cells

# Place each bit's tie-high and tie-low cells side by side in one row with the cells that read the bit
# A metal change then moves the bit's net to the other tie cell on M1 and M2 alone, since no wire has to cross
# the rails between rows. The pair and its readers are fixed there and held with dont_touch from here on, so
# that legalization leaves them in that row and no repair removes the idle cell, buffers the bit or resizes
# a reader out of its place.
set block [ord::get_db_block]
set metal_bits 0
foreach high [$block getInsts] {
  if {![string match "*g_metal_revision*u_bit.u_tie_high" [$high getName]]} continue
  set prefix [string range [$high getName] 0 end-[string length u_tie_high]]
  set low [$block findInst ${prefix}u_tie_low]
  if {$low eq "NULL"} {
    error "metal revision: [$high getName] has no tie-low cell beside it"
  }

  # Find the cells that read the bit
  set readers {}
  foreach cell [list $high $low] {
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set reader [$load getInst]
        if {$reader ne $cell && $reader ni $readers} {
          lappend readers $reader
        }
      }
    }
  }
  if {[llength $readers] == 0} {
    error "metal revision: neither cell of ${prefix} drives a load"
  }
  foreach reader $readers {
    if {[$reader getPlacementStatus] in {FIRM LOCKED FIXED}} {
      error "metal revision: [$reader getName] reads ${prefix} and is already fixed"
    }
  }
  set x 0
  set y 0
  foreach reader $readers {
    lassign [$reader getLocation] reader_x reader_y
    set x [expr {$x + $reader_x}]
    set y [expr {$y + $reader_y}]
  }
  set x [expr {$x / [llength $readers]}]
  set y [expr {$y / [llength $readers]}]

  # Take the row under that point
  set row_found ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] <= $x && [$box xMax] > $x} {
      set row_found $row
      break
    }
  }
  if {$row_found eq ""} {
    error "metal revision: no row under the loads of ${prefix}"
  }
  set box [$row_found getBBox]
  set site_w [[$row_found getSite] getWidth]
  set group [concat [list $high $low] $readers]
  set group_w 0
  foreach cell $group {
    set group_w [expr {$group_w + [[$cell getMaster] getWidth]}]
  }
  set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_w * $site_w}]

  # Step past taps, other bits and other fixed cells in that row
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin]} {
      lappend fixed [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $fixed {
      lassign $span fixed_low fixed_high
      if {$x < $fixed_high && $x + $group_w > $fixed_low} {
        set x [expr {[$box xMin] + ($fixed_high - [$box xMin] + $site_w - 1) / $site_w * $site_w}]
        set moved 1
      }
    }
  }
  if {$x + $group_w > [$box xMax]} {
    error "metal revision: no room for ${prefix} and its readers in [$row_found getName]"
  }

  # Fix the pair and then its readers there, side by side
  foreach cell $group {
    $cell setOrient [$row_found getOrient]
    $cell setLocation $x [$box yMin]
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
  puts "place: metal revision ${prefix} in [$row_found getName] with [llength $readers] reader(s):\
    [join [lmap reader $readers {$reader getName}] {, }]"
  incr metal_bits
}
if {$metal_bits != 4} {
  error "metal revision: found $metal_bits bits, expected 4"
}
puts "place: $metal_bits metal revision bits, each a tie-high and a tie-low cell in the row of its readers"
