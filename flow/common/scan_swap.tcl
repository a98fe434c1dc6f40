# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin
# The twin keeps the flop's name, so that checks against the RTL still pair it. SI stays open
# until the chains are stitched after a first placement.
set swapped [dict create]
set unscanned [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
    if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
      dict incr unscanned $master
    }
    continue
  }
  set twin [$db findMaster "SDFHx${size}_ASAP7_75t_$flavour"]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  dict incr swapped "$master -> [$twin getName]"
}

# Report the swap
set report [open $reports/scan_swap.rpt w]
dict for {kind count} $swapped {
  puts $report "$count $kind"
}
dict for {master count} $unscanned {
  puts $report "$count $master left without scan"
}
close $report
puts "scan swap: [tcl::mathop::+ 0 {*}[dict values $swapped]] flops"
