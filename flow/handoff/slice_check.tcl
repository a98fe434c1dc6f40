# Slice report on a tile layout

set build   $::env(SLICE_PLAN_DIR)
set reports $::env(SLICE_REPORTS)
set stage   $::env(SLICE_STAGE)
file mkdir $reports
file delete $reports/$stage.slices.rpt

# Read the layout
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_db $::env(SLICE_LAYOUT)
puts "slice check: $build/slices.tsv against $::env(SLICE_LAYOUT)"

# Apply the edit of a bad case
if {[info exists ::env(SLICE_EDIT)] && $::env(SLICE_EDIT) ne ""} {
  puts "slice check: editing the layout with $::env(SLICE_EDIT)"
  source $::env(SLICE_EDIT)
}

# Measure every register of the plan against its column
source flow/common/slice_report.tcl
if {$count == 0} {
  error "slices: the plan $build/slices.tsv lists no register"
}
