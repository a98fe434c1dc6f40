# Input hold cells on the sign-off's parasitics

# Read the routed top and the sign-off's parasitics
# Each input's hold at FF is timed in the mode that checks it, one session a mode (scan inputs in shift, the rest in
# func), on the sign-off's own SPEF and the committed constraints without the flow's margins. The session reads
# the fast corner alone, as the sign-off does, so that the port reference register is the one chosen at FF, and
# OpenROAD runs it, as it runs the sign-off's timing. Run it with openroad from the top of the repository, with the
# variables of a top stage and MODE, LAYOUT (build/cse_top/final.def), SIGNOFF_SPEF
# (build/signoff/cse_top/parasitics/FF.spef) and TABLE.
foreach lib [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)] {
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

# Time one mode
proc time_mode {mode ports} {
  read_spef $::env(SIGNOFF_SPEF)
  read_sdc constraints/cse_top.$mode.sdc
  read_spef $::env(SIGNOFF_SPEF)
  set rows {}
  foreach name $ports {
    set chain [lmap inst [hold_chain $::block $name] { $inst getName }]
    set paths [find_timing_paths -from [get_ports $name] -path_delay min -group_path_count 1]
    if {![llength $paths]} {
      error "no hold path from $name in $mode"
    }
    set path [lindex $paths 0]
    set delays [lmap {cell delay} [point_delays $path] {
      expr {$cell in [lrange $chain 1 end] ? $delay : [continue]}
    }]
    lappend rows [list $name $mode [llength $chain] [get_property $path slack] $delays]
  }
  return $rows
}

# Tabulate every input of this mode that has a hold cell behind its port buffer
set mode $::env(MODE)
set ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {core_clk fabric_clk core_rst_n fabric_rst_n scan_en}} continue
  if {[string match scan_in* $name] != ($mode eq "shift")} continue
  if {[llength [hold_chain $::block $name]] >= 2} {
    lappend ports $name
  }
}
set out [open $::env(TABLE) w]
puts $out "port\tmode\tcells\thold_ps\tsmallest_cell_ps\thold_without_it_ps"
foreach row [time_mode $mode $ports] {
  lassign $row name mode cells slack delays
  set smallest [tcl::mathfunc::min {*}$delays]
  puts $out [format "%s\t%s\t%d\t%.2f\t%.2f\t%.2f" $name $mode $cells $slack $smallest [expr {$slack - $smallest}]]
}
close $out
puts "input hold table: [llength $ports] inputs of $mode written to $::env(TABLE)"
