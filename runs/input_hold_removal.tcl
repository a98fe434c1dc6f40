# Every input's last hold cell taken off the routed top, for the record

# Each input that keeps a hold cell behind its port buffer loses the one whose removal leaves it the most hold, all
# at once. The merged nets are routed again, and the layout is extracted and timed as the ECO stage times it, in an
# OpenROAD session for each mode and corner. The table gives each input's predicted and measured hold without that
# cell. Nothing is saved: the layout is thrown away. Run it in the layout tool (run_pnr of tools/tools.mk) from the
# top of the repository, with the variables of the top's ECO stage, STAGE=hold_removal, IN_STAGE=eco and TABLE,
# in a build folder of its own, since it writes its layouts and logs there.

set ::clock_tree_built 1
source flow/common/stage_open.tcl
source flow/common/fast_scene.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]
source flow/common/reroute.tcl
source flow/common/kit_parasitics.tcl

# The ECO stage's procedures, without its two rounds
set handle [open flow/cse_top/port_hold_trim.tcl]
set text [read $handle]
close $handle
set rounds [regexp -all -line {^(trim_input_hold|probe_input_hold) } $text]
if {$rounds != 2} {
  error "expected the two rounds' calls at the end of flow/cse_top/port_hold_trim.tcl, found $rounds"
}
eval [regsub -all -line {^(trim_input_hold|probe_input_hold) .*$} $text {}]

# Take the cells off and time the routed layout
set before [time_layout before]
set removed {}
set predicted [dict create]
foreach port [all_inputs] {
  set name [get_full_name $port]
  set chain [hold_chain $block $name]
  if {[llength $chain] < 2} continue
  set best ""
  foreach inst [lrange $chain 1 end] {
    set without [hold_without $before $name [list [$inst getName]]]
    if {$best eq "" || $without > [lindex $best 1]} {
      set best [list [$inst getName] $without]
    }
  }
  lappend removed [list $name [lindex $best 0]]
  dict set predicted $name [lindex $best 1]
}
remove_hold_cells $block $removed removal
set after [time_layout after]

set out [open $::env(TABLE) w]
puts $out "port\tcell\twith_ps\tpredicted_without_ps\tmeasured_without_ps"
foreach item $removed {
  lassign $item name cell
  puts $out [format "%s\t%s\t%.2f\t%.2f\t%.2f" $name $cell [hold_without $before $name {}] \
    [dict get $predicted $name] [hold_without $after $name {}]]
}
close $out
puts "input hold removal: [llength $removed] inputs written to $::env(TABLE)"
