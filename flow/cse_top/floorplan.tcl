# Top floorplan

source flow/common/stage_open.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the tiles and the SRAMs
set tiles [dict create]
set srams [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  } elseif {[$master getName] eq "cse_tile" && [regexp {^u_tile(\d+)$} $name -> tile]} {
    dict set tiles $tile $inst
  } elseif {[$master getName] eq "fakeregfile_128x64"} {
    # The path names the slot first, then the bank (position 1 + bank) or the feeder (position 0).
    set indices [regexp -all -inline {\[(\d+)\\?\]} $name]
    set slot [lindex $indices 1]
    if {[regexp -nocase {feeder} $name]} {
      set position 0
    } else {
      set position [expr {1 + [lindex $indices 3]}]
    }
    if {[dict exists $srams $slot $position]} {
      error "two SRAMs claim slot $slot position $position: $name"
    }
    dict set srams $slot $position $inst
  } else {
    error "unexpected block instance $name of [$master getName]"
  }
}
if {[dict size $tiles] != 8} {
  error "found [dict size $tiles] tiles, expected 8"
}
foreach slot [dict keys $tiles] {
  if {![dict exists $srams $slot] || [dict size [dict get $srams $slot]] != 9} {
    error "slot $slot does not have 9 SRAMs"
  }
}

# Read the macro outlines
set tile_master [[dict get $tiles 0] getMaster]
set tile_w [expr {[$tile_master getWidth] / double($dbu)}]
set tile_h [expr {[$tile_master getHeight] / double($dbu)}]
set sram_master [[dict get $srams 0 0] getMaster]
set sram_w [expr {[$sram_master getWidth] / double($dbu)}]
set sram_h [expr {[$sram_master getHeight] / double($dbu)}]
set macro_area [expr {8 * $tile_w * $tile_h + 72 * $sram_w * $sram_h}]
puts "floorplan: tile $tile_w x $tile_h um, SRAM $sram_w x $sram_h um"
puts [format "floorplan: %.0f um2 of top cells, %.0f um2 of macros" $cell_area $macro_area]

# Slot geometry
set site_w 0.054
set row_h 0.27
set pin_group 11.36
set sram_pin_channel 3.0
set slot_channel 11.88
set middle_channel 11.88
set keepout_size 24.0
set south_strip_min 5.4
set target_util 0.62

# Keep a gap between neighbouring tiles, so that shapes at their edges keep their spacing, and snap the slot pitch to
# 0.432 um, where sites (0.054) and M5 tracks (0.048) meet, so every tile's pins land on tracks. The east-most tiles keep
# the same gap to the die edge, where the top reaches their spare pins, so the die is four slot pitches wide. A gap of
# 0.756 um keeps it inside the outline set at RTL freeze (551.772 um at this height); 1.188 um made it 552.960 um.
set tile_gap 0.7
set slot_pitch [expr {ceil(($tile_w + $tile_gap) / 0.432) * 0.432}]
set die_w [expr {4 * $slot_pitch}]
set east_sram_edge [expr {8 * $pin_group + $sram_pin_channel + $sram_w}]
if {$east_sram_edge > $tile_w} {
  error "the SRAM row ($east_sram_edge um) is wider than the tile"
}

# Size the die height from the utilization target, keeping the keep-out strip and a south strip for the bus slave
# Four tiles side by side fix the width, so the utilization target sets the height and the aspect follows from both.
set area [expr {($cell_area + $macro_area) / $target_util}]
set stack [expr {2 * ($tile_h + $slot_channel + $sram_h) + $middle_channel}]
set die_h [expr {round($area / $die_w / (2 * $row_h)) * 2 * $row_h}]
set south_strip [expr {$die_h - $stack - $keepout_size}]
if {$south_strip < $south_strip_min} {
  set south_strip $south_strip_min
}
set south_strip [expr {floor($south_strip / (2 * $row_h)) * 2 * $row_h}]

# Stack the rows from the south: tiles, slot channel, SRAMs, middle channel, SRAMs (mirrored), slot channel, tiles.
# SRAM origins sit on the M4 track phase (0.048 um), half a pitch off for the mirrored row, so their pins land on tracks.
# Each tile row also moves to a row pair on which the tiles' spare pins land on M4 tracks: row pairs (0.54 um) are not
# whole M4 pitches (0.048 um), and the spare pins are minimum-width M4 on the tiles' east edges. The south row moves up
# and the north row down, by at most three row pairs.
proc spare_pins_on_tracks {master y mirrored} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set height [expr {[$master getHeight] / double($dbu)}]
  set pins 0
  foreach mterm [$master getMTerms] {
    if {![string match spare_* [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set global [expr {$mirrored ? $y + $height - $centre : $y + $centre}]
        if {round(($global - 0.012) * 1000) % 48 != 0} {
          return 0
        }
        incr pins
      }
    }
  }
  return [expr {$pins > 0}]
}
set y_south_tile $south_strip
for {set step 0} {![spare_pins_on_tracks $tile_master $y_south_tile 0]} {incr step} {
  if {$step == 3} {
    error "floorplan: no row pair puts the south tiles' spare pins on M4 tracks"
  }
  set y_south_tile [expr {$y_south_tile + 2 * $row_h}]
}
set south_strip $y_south_tile
set y_south_sram [expr {ceil(($y_south_tile + $tile_h + $slot_channel) / 0.048) * 0.048}]
set y_north_sram [expr {ceil(($y_south_sram + $sram_h + $middle_channel - 0.024) / 0.048) * 0.048 + 0.024}]
set y_north_tile [expr {floor(($y_north_sram + $sram_h + $slot_channel) / (2 * $row_h)) * 2 * $row_h}]
for {set step 0} {![spare_pins_on_tracks $tile_master $y_north_tile 1]} {incr step} {
  if {$step == 3} {
    error "floorplan: no row pair puts the north tiles' spare pins on M4 tracks"
  }
  set y_north_tile [expr {$y_north_tile - 2 * $row_h}]
}
set die_h [expr {max($die_h, ceil(($y_north_tile + $tile_h + $keepout_size) / (2 * $row_h)) * 2 * $row_h)}]

set util [expr {100.0 * ($cell_area + $macro_area) / ($die_w * $die_h)}]
set aspect [expr {$die_w / $die_h}]
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f:1 (target 2:1, miss %+.0f%%), utilization %.1f%%" \
  $die_w $die_h $aspect [expr {100.0 * ($aspect / 2.0 - 1.0)}] $util]
puts [format "floorplan: south strip %.2f um, north strip %.2f um, slot pitch %.3f um" \
  $south_strip [expr {$die_h - $y_north_tile - $tile_h}] $slot_pitch]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list 0 0 $die_w $die_h] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
align_routing_tracks

# Place the tiles: north row MX with the pins down, south row R0 with the pins up
dict for {tile inst} $tiles {
  set column [expr {$tile % 4}]
  set x [expr {$column * $slot_pitch}]
  if {$tile < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $y_north_tile] -orientation MX -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $y_south_tile] -orientation R0 -exact
  }
  $inst setPlacementStatus LOCKED
}

# Place each slot's SRAMs facing the middle channel, 3 um west of each pin group
# Each SRAM's west edge is snapped to half an M5 pitch off the M5 tracks, so that a track runs over the middle of
# its pins, which are 24 nm squares at the very edge. Off that phase every pin was reached by a patch beside the
# macro's M4 obstruction, and the first detailed route left about 280 spacing violations at each such SRAM.
dict for {slot row} $srams {
  set column [expr {$slot % 4}]
  dict for {position inst} $row {
    set x [expr {$column * $slot_pitch + $position * $pin_group + $sram_pin_channel}]
    set x [expr {round(($x - 0.024) / 0.048) * 0.048 + 0.024}]
    if {$slot < 4} {
      place_macro -macro_name [$inst getName] -location [list $x $y_north_sram] -orientation MX -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list $x $y_south_sram] -orientation R0 -exact
    }
    $inst setPlacementStatus LOCKED
  }
}

# Keep the monitor area free: no cells, no rows and no routing on M1 to M5
set keepout_x1 [expr {round((0.4 * $die_w - $keepout_size / 2) / $site_w) * $site_w}]
set keepout_x2 [expr {$keepout_x1 + $keepout_size}]
set keepout_y1 [expr {$die_h - $keepout_size}]
set keepout [list $keepout_x1 $keepout_y1 $keepout_x2 $die_h]
create_blockage -region $keepout
foreach layer_name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}] \
    [expr {round($keepout_x2 * $dbu)}] [expr {round($die_h * $dbu)}]
}
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f" {*}$keepout]

# Cut the rows around the macros and the keep-out, then place taps
# The 3 um halo covers each SRAM pin channel, and pieces under 14 um are dropped because they would get no tap.
set halo_x $sram_pin_channel
set halo_y 0.54
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > round($keepout_y1 * $dbu) && [$box xMax] > round($keepout_x1 * $dbu) && [$box xMin] < round($keepout_x2 * $dbu)} {
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set x_min [$box xMin]
    set x_max [$box xMax]
    set y [$box yMin]
    set site_dbu [$site getWidth]
    odb::dbRow_destroy $row
    set left_sites [expr {(round($keepout_x1 * $dbu) - $x_min) / $site_dbu}]
    set right_sites [expr {($x_max - round($keepout_x2 * $dbu)) / $site_dbu}]
    set right_x [expr {$x_max - $right_sites * $site_dbu}]
    odb::dbRow_create $block ${name}_west $site $x_min $y $orient HORIZONTAL $left_sites $site_dbu
    odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right_sites $site_dbu
  }
}
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -distance 25 \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

# Pins
# Particles, frame control, the core reset and the top's core chains enter at the west end of the middle channel,
# where the input register and the frame control start.
set mid_lo [expr {$y_south_sram + $sram_h + 0.5}]
set mid_hi [expr {$y_north_sram - 0.5}]
set west_ports [get_ports {particle_* start done core_rst_n}]
foreach chain {32 33 34} {
  lappend west_ports [get_ports "scan_in[$chain]"] [get_ports "scan_out[$chain]"]
}
set_io_pin_constraint -pin_names $west_ports -region left:$mid_lo-$mid_hi

# Drain stream on the east edge, between the two tile rows
set east_lo [expr {$y_south_tile + $tile_h + 0.5}]
set east_hi [expr {$y_north_tile - 0.5}]
set_io_pin_constraint -pin_names [get_ports {drain_*}] -region right:$east_lo-$east_hi

# Bus slave, its clock and reset and the fabric scan chain on the south edge, under the first tile's slot channel
set south_lo [expr {$pin_group + 1.0}]
set south_hi [expr {$tile_w - 1.0}]
set_io_pin_constraint -pin_names [concat [get_ports {ahb_* fabric_clk fabric_rst_n}] \
  [get_ports {scan_in[35]}] [get_ports {scan_out[35]}]] -region bottom:$south_lo-$south_hi

# Tile scan chains next to each tile's own scan pins (pin group 0): the west edge for the first column, else the
# north or south edge straight over the tile on M7
foreach tile [dict keys $tiles] {
  set chain_ports {}
  for {set chain [expr {4 * $tile}]} {$chain < 4 * $tile + 4} {incr chain} {
    lappend chain_ports [get_ports "scan_in[$chain]"] [get_ports "scan_out[$chain]"]
  }
  set x [expr {($tile % 4) * $slot_pitch}]
  if {$tile == 0} {
    set region left:[expr {$y_north_sram + $sram_h + 0.5}]-[expr {$y_north_tile - 0.5}]
  } elseif {$tile == 4} {
    set region left:[expr {$y_south_tile + $tile_h + 0.5}]-[expr {$y_south_sram - 0.5}]
  } elseif {$tile < 4} {
    set region top:[expr {$x + 0.5}]-[expr {$x + $pin_group}]
  } else {
    set region bottom:[expr {$x + 0.5}]-[expr {$x + $pin_group}]
  }
  set_io_pin_constraint -pin_names $chain_ports -region $region
}

# Scan enable on the south edge, halfway between the first and the last column's tile scan pins (pin group 0), so
# that no tile is more than about 380 um away; every scan flop, clock gate and tile reads it.
set scan_enable_x [expr {1.5 * $slot_pitch + $pin_group / 2}]
set_io_pin_constraint -pin_names [get_ports scan_en] -region bottom:[expr {$scan_enable_x - 1.0}]-[expr {$scan_enable_x + 1.0}]

# Core clock at the middle of the south edge, in the gap between the middle two tiles, so that the clock trunk's root
# lies below the die's centre and each half of the trunk runs about half the die's width
set clock_x [expr {$die_w / 2.0}]
set_io_pin_constraint -pin_names [get_ports core_clk] -region bottom:[expr {$clock_x - 1.0}]-[expr {$clock_x + 1.0}]

# Keep the north and south pins off the grid's M7 straps (offset 2.7 um, pitch 10.8 um in pdn.tcl): where a strap
# crosses the outermost rail, its stack of vias down to M2 has an M5 pad at the die's edge, which a pin on M5 there
# would short. The first route of the top left 29 such shorts.
set strap_offset 2.7
set strap_pitch 10.8
set strap_clearance 0.8
set pin_excludes [list -exclude top:[expr {$keepout_x1 - 1.0}]-[expr {$keepout_x2 + 1.0}]]
for {set strap_x $strap_offset} {$strap_x < $die_w} {set strap_x [expr {$strap_x + $strap_pitch}]} {
  foreach edge {top bottom} {
    lappend pin_excludes -exclude $edge:[expr {$strap_x - $strap_clearance}]-[expr {$strap_x + $strap_clearance}]
  }
}
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$pin_excludes

# Report the outline
set summary [open $reports/floorplan.summary.rpt w]
puts $summary [format "die %.3f x %.3f um, aspect %.2f, utilization %.1f%%, slot pitch %.3f um, south strip %.2f um" \
  $die_w $die_h $aspect $util $slot_pitch $south_strip]
close $summary
report_design_area

source flow/common/stage_save.tcl
