# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]

# Trace a clock pin back through clock gates and buffers to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order flops into chains by location
# The flops of one clock are cut into horizontal bands of equal count, one a chain. Each chain
# runs east along the upper half of its band and back west along the lower half, so that both
# its ends lie at the west edge, near the scan ports.
proc order_chains {flops count} {
  set by_y [lsort -real -index 2 $flops]
  set size [expr {int(ceil([llength $by_y] / double($count)))}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $by_y [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower [lrange $band 0 [expr {$half - 1}]]
    set upper [lrange $band $half end]
    set path [concat [lsort -real -index 1 $upper] [lsort -real -decreasing -index 1 $lower]]
    lappend chains [lmap flop $path { lindex $flop 0 }]
  }
  return $chains
}

# Collect the scan flops by clock
set sync_first [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : {*stage1*}}]
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend by_clock $clock [list $inst $x $y]
}

# Find a port's net, and give the port one if it has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out
# SDFH has only QN, so each flop shifts the complement of the one before. The last QN drives
# scan_out through the buffer that synthesis put on the tied-off port, or through a new one.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set index $::env(SCAN_PORT_BASE)
set report [open $reports/scan_chains.rpt w]
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock count
  if {![dict exists $by_clock $clock]} {
    error "no scan flops on clock $clock"
  }
  foreach chain [order_chains [dict get $by_clock $clock] $count] {
    set last [lindex $chain end]
    if {[string match $sync_first [$last getName]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 $last]
    }

    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    set out_net [port_net $block "scan_out\[$index\]"]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq [$buffer_master getName]} {
      set buffer [$driver getInst]
      [$buffer findITerm A] connect $previous
    } else {
      if {$driver ne ""} {
        $driver disconnect
      }
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
    }
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $report "chain $index clock $clock flops [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
    incr index
  }
}
close $report

# Remove tie cells left without loads
# Cells held by dont_touch stay, such as the unused half of a metal-programmable bit.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Build a buffer tree on scan_en
# Every scan flop and clock gate reads scan_en. Its loads are cut into strips across the
# shorter side and then into groups of at most 32 along each strip, with a buffer at each
# group's centre, level by level until the port drives 32 loads or fewer.
proc buffer_level {block master net sinks level} {
  set fanout 32
  set groups [expr {int(ceil([llength $sinks] / double($fanout)))}]
  set die [$block getDieArea]
  set width [expr {[$die dx] / 1000.0}]
  set height [expr {[$die dy] / 1000.0}]
  set strips [expr {max(1, round(sqrt($groups * $height / $width)))}]
  set per_strip [expr {int(ceil([llength $sinks] / double($strips)))}]
  set by_y [lsort -integer -index 2 $sinks]
  set buffers {}
  set count 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    set row [lsort -integer -index 1 [lrange $by_y [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]]
    for {set first 0} {$first < [llength $row]} {incr first $fanout} {
      set group [lrange $row $first [expr {$first + $fanout - 1}]]
      set name "scan_en_buffer_${level}_$count"
      set buffer [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block "scan_en_${level}_$count"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink iterm x y
        $iterm connect $out
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend buffers [list [$buffer findITerm A] $x $y]
      incr count
    }
  }
  return $buffers
}

set scan_enable [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  lappend sinks [list $iterm $x $y]
}
set tree_master [$db findMaster BUFx4_ASAP7_75t_L]
set tree_level 0
while {[llength $sinks] > 32} {
  set sinks [buffer_level $block $tree_master $scan_enable $sinks $tree_level]
  puts "scan_en level $tree_level: [llength $sinks] buffers"
  incr tree_level
}
