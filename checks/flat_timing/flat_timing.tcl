# Flat timing, one mode and corner

set view    $::env(FLAT_VIEW)
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out     $::env(FLAT_OUT)
set tiles   $::env(FLAT_TILES)
file delete $out.result $out.ports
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

# Time each port's worst hold path
# An input is timed from the port and an output to it. A port that no hold check reaches is written with what
# it has instead: a clock, setup paths only, a net that reaches no cell, a constant from the mode, or no
# constrained path.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports [open $out.ports.new w]
set judged 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    puts $ports "$name\t$direction\tclock"
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $port -path_delay min -sort_by_slack -group_path_count 1]
  if {[llength $paths]} {
    puts $ports [format "%s\t%s\t%.2f\t%s" $name $direction [get_property [lindex $paths 0] slack] \
      [get_full_name [get_property [lindex $paths 0] [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]]
    incr judged
    continue
  }
  if {[llength [find_timing_paths $side $port -path_delay max -group_path_count 1]]} {
    puts $ports "$name\t$direction\tsetup_only"
    continue
  }
  set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
  if {![llength $pins]} {
    puts $ports "$name\t$direction\tunconnected"
  } elseif {[sta::pin_sim_logic_value [lindex $pins 0]] in {0 1}} {
    puts $ports "$name\t$direction\tconstant"
  } else {
    puts $ports "$name\t$direction\tunconstrained"
  }
}
puts $ports "end"
close $ports
puts "flat timing: hold timed on $judged ports"
file rename -force $out.ports.new $out.ports
file rename -force $out.result.new $out.result
puts [exec cat $out.result]
