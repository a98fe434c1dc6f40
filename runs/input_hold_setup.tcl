# Input hold and setup on the sign-off's parasitics

# Read the routed top and the sign-off's parasitics of one corner
# One mode and corner a session, as the sign-off times them. Run it with openroad from the top of the repository,
# with the variables of a top stage and MODE, CORNER (fast or slow), LAYOUT (build/cse_top/final.def),
# SIGNOFF_SPEF (that corner's SPEF of the sign-off run) and TABLE.
if {$::env(CORNER) eq "fast"} {
  set libraries [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)]
} else {
  set libraries [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)]
}
foreach lib $libraries {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT)
set ::clock_tree_built 1
set block [ord::get_db_block]
source flow/cse_top/hold_chains.tcl

# Time the inputs of one mode
# Scan inputs are timed in the shift mode and the others in the functional mode, as the sign-off checks them.
proc time_mode {mode} {
  read_spef $::env(SIGNOFF_SPEF)
  read_sdc constraints/cse_top.$mode.sdc
  read_spef $::env(SIGNOFF_SPEF)
  set rows {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {core_clk fabric_clk core_rst_n fabric_rst_n scan_en}} continue
    if {[string match scan_in* $name] != ($mode eq "shift")} continue
    set slacks {}
    foreach delay {min max} {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $paths]} {
        lappend slacks [format %.2f [get_property [lindex $paths 0] slack]]
      } else {
        lappend slacks -
      }
    }
    if {[lindex $slacks 0] eq "-"} continue

    # Find the smallest hold cell behind the port buffer on the hold path
    set chain [lmap inst [hold_chain $::block $name] { $inst getName }]
    set smallest -
    set path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1 -sort_by_slack] 0]
    dict for {cell delay} [point_delays $path] {
      if {$cell in [lrange $chain 1 end] && ($smallest eq "-" || $delay < $smallest)} {
        set smallest $delay
      }
    }
    if {$smallest ne "-"} {
      set smallest [format %.2f $smallest]
    }
    lappend rows [list $name $mode [llength $chain] {*}$slacks $smallest]
  }
  return $rows
}

# Write one row an input
set out [open $::env(TABLE) w]
puts $out "port\tmode\tcells\thold_ps\tsetup_ps\tsmallest_cell_ps"
set rows [time_mode $::env(MODE)]
foreach row $rows {
  puts $out [join $row \t]
}
close $out
puts "input hold and setup: [llength $rows] inputs of $::env(MODE) at the $::env(CORNER) corner written to $::env(TABLE)"
