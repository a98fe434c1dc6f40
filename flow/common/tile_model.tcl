# Tile model tables

# Read a clock tree path table of the tile's model at a slew
proc tree_path {file type slew} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set table {timing_type\s*:\s*TYPE\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}
  if {![regexp [string map [list TYPE $type] $table] $text -> template values]} {
    error "$file has no $type table"
  }
  set header {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}
  if {![regexp [string map [list TEMPLATE $template] $header] $text -> index]} {
    error "$file has no template $template"
  }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  if {[llength $index] < 2 || [llength $index] != [llength $values]} {
    error "$file: the $type table does not match its template"
  }

  # Interpolate, or extrapolate from the last two points
  set at 0
  while {$at < [llength $index] - 2 && $slew > [lindex $index $at+1]} {
    incr at
  }
  lassign [lrange $index $at $at+1] x0 x1
  lassign [lrange $values $at $at+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc rise_slew {pin scene} {
  with_output_to_variable text { report_slews -scenes $scene -digits 3 $pin }
  if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    error "no rising slew at [get_full_name $pin] at the $scene corner"
  }
  return $slew
}
