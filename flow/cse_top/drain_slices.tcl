# Drain output slices

# Place the output FIFO in bit slices beside the drain ports
# Left to the placer, the FIFO's 1,677 registers spread 150 um along the middle channel, and the head select, which
# waits for the pop, reached output registers up to 144 um from the FIFO's control (release 1.4's worst path). Each
# bit's 13 entries and its output register are placed together in three rows of five, and the slices fill the free block east
# of the east slots' SRAM rows in the order of their ports, so that the pop and the head select fan out over that
# block alone. The registers are locked through global placement and freed after it.
set drain_block {519.2 86.0 549.6 163.2}
set drain_columns 3
set drain_row_width 5
set drain_depth 13

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the registers by their names in the RTL
set by_register [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match "u_drain.*" $name]} {
    regsub {\$.*$} $name {} name
    dict set by_register $name $inst
  }
}

# Collect each bit's registers, entries first and the output register last
set slices {}
for {set bit 0} {$bit <= 128} {incr bit} {
  set port_name [expr {$bit < 128 ? "drain_data\[$bit\]" : "drain_last"}]
  set registers {}
  for {set entry 0} {$entry < $drain_depth} {incr entry} {
    lappend registers "u_drain.fifo\[$entry\]\[$bit\]"
  }
  lappend registers [expr {$bit < 128 ? "u_drain.drain_data\[$bit\]" : "u_drain.drain_last"}]
  set insts {}
  foreach register $registers {
    if {![dict exists $by_register $register]} {
      error "drain slices: no register $register"
    }
    lappend insts [dict get $by_register $register]
  }
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "drain slices: no port $port_name"
  }
  lappend slices [list [[$port getBBox] yMin] $insts]
}
set slices [lsort -integer -index 0 $slices]

# Gather the fixed cells of the block's rows
lassign $drain_block block_x0 block_y0 block_x1 block_y1
set x0 [expr {round($block_x0 * $dbu)}]
set x1 [expr {round($block_x1 * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($block_y0 * $dbu) || [$box yMax] > round($block_y1 * $dbu)} continue
  if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
  lappend rows [list [$box yMin] $row]
}
set rows [lsort -integer -index 0 -unique $rows]
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Place a cell at the first free site from x eastward in a row, or westward if none is left
proc drain_place {inst row_entry x} {
  upvar taken taken x0 x0 x1 x1 dbu dbu
  lassign $row_entry y row
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set width [[$inst getMaster] getWidth]
  set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
  set used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  foreach step [list $site [expr {-$site}]] {
    set at $x
    while {$at >= $x0 && $at + $width <= $x1} {
      set clear 1
      foreach span $used {
        if {$at < [lindex $span 1] && $at + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        $inst setOrient [$row getOrient]
        $inst setLocation $at $y
        $inst setPlacementStatus LOCKED
        lappend ::drain_slice_insts $inst
        dict lappend taken $y [list $at [expr {$at + $width}]]
        return
      }
      incr at $step
    }
  }
  error "drain slices: no free site for [$inst getName] in the row at [expr {$y / double($dbu)}] um"
}

# Place the slices in bands of one slice a column, bit order rising northward with the ports
set bands [expr {int(ceil([llength $slices] / double($drain_columns)))}]
set band_rows [expr {[llength $rows] / $bands}]
if {$band_rows < int(ceil(($drain_depth + 1) / double($drain_row_width)))} {
  error "drain slices: [llength $rows] rows hold no $bands bands of slices"
}
set column_pitch [expr {($x1 - $x0) / $drain_columns}]
set slice_rows [expr {int(ceil(($drain_depth + 1) / double($drain_row_width)))}]
set ::drain_slice_insts {}
set index 0
foreach slice $slices {
  set band [expr {$index / $drain_columns}]
  set column [expr {$index % $drain_columns}]
  set first_row [expr {$band * $band_rows + ($band_rows - $slice_rows) / 2}]
  set position 0
  foreach inst [lindex $slice 1] {
    set row_entry [lindex $rows [expr {$first_row + $position / $drain_row_width}]]
    set step [expr {$column_pitch / $drain_row_width}]
    set x [expr {$x0 + $column * $column_pitch + ($position % $drain_row_width) * $step}]
    drain_place $inst $row_entry $x
    incr position
  }
  incr index
}
puts [format "drain slices: %d slices of %d registers in %d bands of %d rows, %d columns" [llength $slices] \
  [expr {$drain_depth + 1}] $bands $band_rows $drain_columns]
