# Hold trim on a branch off the worst path

# Run with tclsh from the top of the repository, with a scratch folder as its argument. It writes the hold path
# tables of four sessions for one input, particle_data[67], whose worst hold path (to u_input.ready) has no hold
# cell while its branch to u_input.port_data[67] has six of 11 ps in series, the last of which a register path
# also crosses with 3 ps of hold. The trim must take off five of the branch cells and leave the sixth, and the
# check after the trim must fail when the worst hold has fallen below the margin.
set env(SDC) ""
set env(SHIFT_SDC) ""
source flow/cse_top/corner_sessions.tcl
source flow/cse_top/hold_chains.tcl
set ::build [lindex $argv 0]
set ::stage case
file mkdir $::build
set failures 0

proc expect {what got wanted} {
  if {$got eq $wanted} {
    puts "eco_hold_trim_branch: $what: $got"
  } else {
    puts "eco_hold_trim_branch: FAIL, $what: $got, wanted $wanted"
    incr ::failures
  }
}

# Write the tables
set branch {hold1 hold2 hold3 hold4 hold5 hold6}
foreach {mode corner sdc scan_free} $::corner_sessions {
  set out $::build/$::stage.branch.$mode.$corner
  set scale [expr {$corner eq "fast" ? 1.0 : 2.0}]
  set handle [open $out.hold_cells.tsv w]
  foreach cell $branch {
    puts $handle "$cell\t[expr {$cell eq "hold6" ? 5.0 : 40.0}]\tparticle_data\[67\]"
  }
  close $handle
  set handle [open $out.hold_paths.tsv w]
  set delays [join [lmap cell $branch { format "%s=%.4f" $cell [expr {11.0 * $scale}] }] \t]
  puts $handle "[expr {75.0 * $scale}]\tparticle_data\[67\]\tu_input.port_data\[67\]/D\t$delays"
  puts $handle "3.0000\tu_input.last_now/QN\tu_input.port_data\[67\]/D\thold6=[format %.4f [expr {11.0 * $scale}]]"
  close $handle
}

# Choose on the tables
set listed [read_hold_paths branch]
puts "eco_hold_trim_branch: [llength [dict get $listed paths]] paths through [dict size [dict get $listed cells]] cells read"
set chosen [lmap item [choose_hold_cells $listed [dict keys [dict get $listed cells]] 4.2 0] { lindex $item 0 }]
expect "cells taken off the branch" [lsort $chosen] {hold1 hold2 hold3 hold4 hold5}
set single [lmap item [choose_hold_cells $listed [dict keys [dict get $listed cells]] 1.1 1] { lindex $item 0 }]
expect "cells tried one an input" [llength $single] 1

# Check the hold after a trim, as written and short
set sessions [dict create func/fast [dict create inputs {} setup 30.0 hold 2.4]]
expect "check with the hold kept" [catch {check_trimmed_hold $sessions 2.4 2.1}] 0
dict set sessions func/fast hold 1.0
expect "check with the hold short" [catch {check_trimmed_hold $sessions 2.4 2.1} message] 1
puts "eco_hold_trim_branch: $message"

if {$failures} {
  puts "eco_hold_trim_branch: FAIL, $failures"
  exit 1
}
puts "eco_hold_trim_branch: PASS"
