# Flat timing, one mode and corner

set view    $::env(FLAT_VIEW)
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out     $::env(FLAT_OUT)
set tiles   $::env(FLAT_TILES)
file delete $out.result
puts "flat timing: $view view, $mode mode, $corner corner"

# Read the corner's libraries
# Each corner has a session of its own, as at sign-off, because several corners loaded together
# can mix their clock latencies.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top with each tile by its netlist, or by its timing model
read_verilog $::env(FLAT_TOP_NETLIST)
if {$view eq "flat"} {
  read_verilog $::env(FLAT_TILE_NETLIST)
}
link_design cse_top
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {![llength $cell] || [get_property $cell ref_name] ne "cse_tile"} {
    error "no tile instance $tile in $::env(FLAT_TOP_NETLIST)"
  }
}
puts "flat timing: [llength [get_cells -hierarchical *]] instances, tiles [join $tiles {, }]"

# Read the parasitics, the top's own and each tile copy's
# The read is logged, so that a name that the netlist lacks shows as a warning there.
log_begin $out.spef.log
read_spef $::env(FLAT_TOP_SPEF)
if {$view eq "flat"} {
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
}
log_end
set spef_warnings [regexp -all -line {^\[WARNING} [exec cat $out.spef.log]]

# Read the mode's constraints
# Behind a built tree the clocks are propagated, and the port budgets count from the mean clock
# arrival at the registers, which in flat timing include the tiles' own.
set clocks ideal
if {$::env(FLAT_TREE)} {
  set ::clock_tree_built 1
  set clocks propagated
}
log_begin $out.sdc.log
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_TREE)} {
  set_propagated_clock [all_clocks]
}
log_end
set sdc_warnings [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing)} [exec cat $out.sdc.log]]

# Report the worst paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out.hold.rpt

# Sum up the slack
proc worst_path {delay {endpoints {}}} {
  if {[llength $endpoints]} {
    set ends [find_timing_paths -path_delay $delay -to $endpoints -sort_by_slack -group_path_count 1]
  } else {
    set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  }
  if {![llength $ends]} {
    error "no constrained $delay path"
  }
  set end [lindex $ends 0]
  format "%.1f %s %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

set result [open $out.result.new w]
puts $result "view $view"
puts $result "mode $mode"
puts $result "corner $corner"
puts $result "clocks $clocks"
puts $result "spef_warnings $spef_warnings"
puts $result "sdc_warnings $sdc_warnings"
puts $result [format "setup_wns %.1f" [worst_slack -max]]
puts $result [format "setup_tns %.1f" [total_negative_slack -max]]
puts $result [format "hold_wns %.1f" [worst_slack -min]]
puts $result [format "hold_tns %.1f" [total_negative_slack -min]]
puts $result "setup_path [worst_path max]"
puts $result "hold_path [worst_path min]"

# Split off the paths that end inside a tile
if {$view eq "flat"} {
  set inside {}
  foreach tile $tiles {
    lappend inside {*}[get_pins -quiet $tile/*/D]
  }
  puts $result "tile_setup_path [worst_path max $inside]"
  puts $result "tile_hold_path [worst_path min $inside]"
}
puts $result "end"
close $result
file rename -force $out.result.new $out.result
puts [exec cat $out.result]
