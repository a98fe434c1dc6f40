# Register slices

set block [ord::get_db_block]

# Slice geometry
# Each bank's registers stand in seven columns under the bank's pin group. A scan flop is
# 1.35 um wide, so a column of 1.62 um leaves room to step over a tap. Registers take
# every other row, and the placer puts their logic in the rows between. A block fills its
# columns top down in bit order, one column after the other from west to east, like the pins.
set group_width  11.36
set columns      7
set column_pitch [expr {$group_width / $columns}]
set row_step     2

# Find the rows and their orientation
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [expr {[$site getWidth] / 1000.0}]
set row_height [expr {[$site getHeight] / 1000.0}]
set core_x [expr {[tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 0 }]] / 1000.0}]
set core_y [expr {[tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 1 }]] / 1000.0}]
set core_rows [llength $rows]
set row_orient [dict create]
foreach row $rows {
  lassign [$row getOrigin] x y
  dict set row_orient [expr {round(($y / 1000.0 - $core_y) / $row_height)}] [$row getOrient]
}

# Name a register as the RTL does
proc register_name {inst} {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  return $name
}

# Group the registers of the slices by block
# The lanes keep their bank-port, sum and bypass registers in pin order, each delayed copy
# right after the register it copies. The multipliers keep every pipeline register, ordered
# by the weight of its bit.
set lane_order {
  rd_en    {0 0}     rd_addr {1 0}   e2_data {8 0}
  wr_en    {72 0}    d1_valid {72 1} d2_valid {72 2}
  wr_addr  {73 0}    d1_addr {73 1}
  wr_data  {80 0}    d1_sum  {80 1}  d2_sum  {80 2}
  wr_half  {112 0}   d1_half {112 1}
}
set mul_order {
  stage1_rows       {0 1}
  stage2_low        {0 2}
  stage2_carry      {16 2}
  stage2_high_sum   {16 2}
  stage2_high_carry {16 3}
  stage2_tie        {15 3}
  product           {0 4}
}
set blocks [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [register_name $inst]
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.(\w+?)(?:\[(\d+)\])?$} $name -> bank field bit]} {
    if {![dict exists $lane_order $field]} {
      continue
    }
    lassign [dict get $lane_order $field] base depth
    set bit [expr {$bit eq "" ? 0 : $bit}]
    dict lappend blocks "lane $bank" [list $inst [expr {$base + $bit}] $depth]
  } elseif {[regexp {^u_front\.(?:g_point\[(\d+)\]\.u_mul_(charge|weight)|g_xy\[(\d+)\]\.u_mul)\.(?:g_\w+\.)?(\w+?)((?:\[\d+\])*)$} \
               $name -> point kind pair field index]} {
    set indexes [regexp -all -inline {\d+} $index]
    set bit [expr {[llength $indexes] ? [lindex $indexes end] : 0}]
    set row [expr {[llength $indexes] > 1 ? [lindex $indexes 0] : 0}]
    lassign [dict get $mul_order $field] base depth
    if {$field eq "product" && $kind ne "charge"} {
      set base 16
    }
    set key [expr {$point ne "" ? "$kind $point" : "xy $pair"}]
    dict lappend blocks $key [list $inst [expr {$base + $bit}] [expr {$depth + $row}]]
  }
}

# Order each block's registers and size its columns
set ordered [dict create]
set heights [dict create lane 0 charge 0 weight 0 xy 0]
dict for {key registers} $blocks {
  set registers [lsort -command {apply {{a b} {
    set order [expr {[lindex $a 1] - [lindex $b 1]}]
    expr {$order ? $order : [lindex $a 2] - [lindex $b 2]}
  }}} $registers]
  dict set ordered $key $registers
  set kind [lindex $key 0]
  set rows [expr {$row_step * int(ceil([llength $registers] / double($columns)))}]
  dict set heights $kind [expr {max([dict get $heights $kind], $rows)}]
}

# Place the blocks
# Lanes sit at the north edge under their pins, the charge and weight multipliers of point p
# below them in the same group, and the two xy multipliers under the feeder's group. The ten
# rows between lanes and charge multipliers take the rotator and the lanes' inner pipeline.
set lane_top   [expr {$core_rows - 1}]
set charge_top [expr {$lane_top - [dict get $heights lane] - 10}]
set weight_top [expr {$charge_top - [dict get $heights charge] - 4}]
set places {}
set plan [open $build/slices.tsv w]
puts $plan "register\tx0\ty0\tx1\ty1"
foreach key [lsort [dict keys $ordered]] {
  lassign $key kind index
  switch $kind {
    lane   { set group [expr {1 + $index}]; set top $lane_top }
    charge { set group [expr {1 + $index}]; set top $charge_top }
    weight { set group [expr {1 + $index}]; set top $weight_top }
    xy     { set group 0; set top [expr {$index == 0 ? $charge_top : $weight_top}] }
  }
  set registers [dict get $ordered $key]
  set per_column [expr {int(ceil([llength $registers] / double($columns)))}]
  set bottom [expr {$top - $row_step * ($per_column - 1)}]
  set slot 0
  foreach register $registers {
    set inst [lindex $register 0]
    set column [expr {$slot / $per_column}]
    set row [expr {$top - $row_step * ($slot % $per_column)}]
    set x0 [expr {$group * $group_width + $column * $column_pitch}]
    set x1 [expr {$x0 + $column_pitch}]
    set y0 [expr {$core_y + $bottom * $row_height}]
    set y1 [expr {$core_y + ($top + 1) * $row_height}]
    puts $plan [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" [register_name $inst] $x0 $y0 $x1 $y1]
    lappend places [list $inst $row $x0]
    incr slot
  }
}
close $plan

# Legalise each row and fix the registers
# Taps and endcaps are already placed, so a register that would overlap one steps west or east
# of it, whichever is nearer and free, and the registers behind it in the row move along. This
# runs again after each repair, since sizing a register makes a new instance of the same name.
set slice_rows [dict create]
foreach place $places {
  lassign $place inst row x
  dict lappend slice_rows $row [list [register_name $inst] $x]
}

proc legalise_slices {} {
  global slice_rows core_x core_y row_height site_width row_orient
  set block [ord::get_db_block]
  set by_name [dict create]
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      set row [expr {round(([$box yMin] / 1000.0 - $core_y) / $row_height)}]
      dict lappend taps $row [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
      dict set by_name [register_name $inst] $inst
    }
  }
  dict for {row list} $slice_rows {
    set cursor $core_x
    set obstacles [expr {[dict exists $taps $row] ? [lsort -real -index 0 [dict get $taps $row]] : {}}]
    foreach place [lsort -real -index 1 $list] {
      lassign $place name wanted
      set inst [dict get $by_name $name]
      set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
      set x [expr {max($wanted, $cursor)}]
      set x [expr {$core_x + $site_width * ceil(($x - $core_x) / $site_width - 1e-6)}]
      foreach tap $obstacles {
        lassign $tap left right
        if {$x < $right && $x + $width > $left} {
          set west [expr {$core_x + $site_width * floor(($left - $width - $core_x) / $site_width + 1e-6)}]
          if {$west >= $cursor && $wanted - $west <= $right - $wanted} {
            set x $west
          } else {
            set x $right
          }
        }
      }
      $inst setPlacementStatus PLACED
      $inst setOrient [dict get $row_orient $row]
      $inst setLocation [expr {round($x * 1000)}] [expr {round(($core_y + $row * $row_height) * 1000)}]
      $inst setPlacementStatus LOCKED
      set cursor [expr {$x + $width}]
    }
  }
}

# Free the slices for a repair
proc free_slices {} {
  global slice_rows
  set names [dict create]
  dict for {row list} $slice_rows {
    foreach place $list {
      dict set names [lindex $place 0] 1
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $names [register_name $inst]]} {
      $inst setPlacementStatus PLACED
    }
  }
}

legalise_slices
puts "slices: [llength $places] registers in [dict size $blocks] blocks"
