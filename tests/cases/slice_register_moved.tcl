# Tile layout with one slice register out of its column

# Take the first register of the plan and its column
set plan [open $build/slices.tsv r]
gets $plan
lassign [split [gets $plan] \t] moved_name x0 y0 x1 y1
close $plan

# Find its instance by the RTL name
set moved ""
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  if {$name eq $moved_name} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "slice_register_moved: no instance of $moved_name"
}

# Move it two columns east, in the same row
set pitch [expr {$x1 - $x0}]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + round(2 * $pitch * 1000)}] $y
puts [format "slice_register_moved: %s moved %.3f um east, out of its column at x %.3f to %.3f um" \
  $moved_name [expr {2 * $pitch}] $x0 $x1]
