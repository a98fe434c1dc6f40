# Metal revision cells

# Place each bit's tie-high and tie-low cells side by side at the bit's loads
# Only the bit's own cell drives anything, so the placer leaves the other one anywhere. Both are
# held with dont_touch from here on, so that no repair removes the idle cell or buffers the bit.
set block [ord::get_db_block]
set metal_bits 0
foreach high [$block getInsts] {
  if {![string match "*g_metal_revision*u_bit.u_tie_high" [$high getName]]} continue
  set prefix [string range [$high getName] 0 end-[string length u_tie_high]]
  set low [$block findInst ${prefix}u_tie_low]
  if {$low eq "NULL"} {
    error "metal revision: [$high getName] has no tie-low cell beside it"
  }

  # Find the loads of the bit
  set loads {}
  foreach cell [list $high $low] {
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $cell} {
          lappend loads [$load getInst]
        }
      }
    }
  }
  if {[llength $loads] == 0} {
    error "metal revision: neither cell of ${prefix} drives a load"
  }
  set x 0
  set y 0
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]

  # Put the pair on the row under that point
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
  set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_w * $site_w}]
  set pair_w [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]

  # Step past taps and other fixed cells in that row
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
      if {$x < $fixed_high && $x + $pair_w > $fixed_low} {
        set x [expr {[$box xMin] + ($fixed_high - [$box xMin] + $site_w - 1) / $site_w * $site_w}]
        set moved 1
      }
    }
  }

  # Fix the pair there, so that legalization keeps the two cells together
  foreach cell [list $high $low] {
    $cell setOrient [$row_found getOrient]
    $cell setLocation $x [$box yMin]
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
  incr metal_bits
}
if {$metal_bits != 4} {
  error "metal revision: found $metal_bits bits, expected 4"
}
puts "place: $metal_bits metal revision bits, each a tie-high and a tie-low cell side by side"
