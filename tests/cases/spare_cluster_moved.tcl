# Tile layout with one spare cluster in a slice column and one spare output wired

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Take the first register of the plan and its column
set plan [open $::env(SLICE_PLAN) r]
gets $plan
lassign [split [gets $plan] \t] register_name x0 y0 x1 y1
close $plan

# Move the cluster of the first spare NAND gate into that column
set moved ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_([^_]+)_nand2_0$} [$inst getName] -> moved]} break
}
if {$moved eq ""} {
  error "spare_cluster_moved: no spare NAND gate"
}
set row 0
foreach inst [$block getInsts] {
  if {![string match spare_${moved}_* [$inst getName]]} continue
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu) + $row * 270}]
  incr row
}
puts "spare_cluster_moved: cluster $moved moved into the column of $register_name at x $x0 um"

# Wire that gate's output onto the net of a scan enable buffer
set gate [$block findInst spare_${moved}_nand2_0]
set net [[[$block findBTerm scan_en] getNet] getName]
[$gate findITerm Y] connect [$block findNet $net]
puts "spare_cluster_moved: spare_${moved}_nand2_0/Y wired to net $net"
