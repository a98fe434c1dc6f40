# Tile floorplan

source flow/common/stage_open.tcl

# Outline
# The first synthesis gave 5,491.8 um2 of cells (34,093 cells). At 68% the core needs 8,076 um2.
# With a ring of 0.54 um (two rows, ten sites) around it and an outline of W:H = 2.25, the core
# is 59.6 um high, which is rounded to 220 rows (an even count, so the outline is a whole number
# of row pairs), and 8,076 / 59.4 = 135.96 um wide, 2,518 sites. The outline is then
# 137.052 x 60.480 um (W:H = 2.27) with a core of 135.972 x 59.400 um (68.0%).
set row_height  0.270
set site_width  0.054
set core_margin 0.540
set core_rows   220
set core_sites  2518
set die_width   [expr {$core_sites * $site_width + 2 * $core_margin}]
set die_height  [expr {$core_rows * $row_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Tracks
# The die starts at the origin and the rows two rows above it, so the platform's track offsets
# stay in step with the rows.
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Pin groups
# Every signal pin but the spares is on the north edge, on M5. The edge is cut into groups of 11.36 um, one
# for each SRAM of the slot: group 0 faces the feeder, group 1 + b faces bank b.
set group_width 11.36
set pin_pitch   0.096
set m5_offset   0.012
set m5_pitch    0.048
set pin_length  0.200

proc bus_bits {name} {
  set bits [lmap port [get_ports -quiet "$name\[*\]"] { get_full_name $port }]
  lsort -command {apply {{a b} {
    regexp {\[(\d+)\]$} $a -> i
    regexp {\[(\d+)\]$} $b -> j
    expr {$i - $j}
  }}} $bits
}

proc slice {bits index count} {
  lrange $bits [expr {$index * $count}] [expr {($index + 1) * $count - 1}]
}

proc place_group {group pins} {
  global group_width pin_pitch m5_offset m5_pitch pin_length die_height
  set lead [expr {($group_width - ([llength $pins] - 1) * $pin_pitch) / 2.0}]
  set y [expr {$die_height - $pin_length / 2.0}]
  set k 0
  foreach pin $pins {
    set x [expr {$group * $group_width + $lead + $k * $pin_pitch}]
    set x [expr {$m5_offset + $m5_pitch * round(($x - $m5_offset) / $m5_pitch)}]
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length]
    incr k
  }
}

# Place the particle port, status, clock, reset and scan pins over the feeder
set group0 [concat particle_valid particle_ready [bus_bits particle_data] idle \
  core_clk core_rst_n scan_en [bus_bits scan_in] [bus_bits scan_out]]
place_group 0 $group0

# Place each bank's 113 pins over its SRAM, in bit order
set banks [llength [get_ports {bank_rd_en[*]}]]
set rd_addr [bus_bits bank_rd_addr]
set rd_data [bus_bits bank_rd_data]
set wr_addr [bus_bits bank_wr_addr]
set wr_data [bus_bits bank_wr_data]
for {set bank 0} {$bank < $banks} {incr bank} {
  set pins [concat \
    "bank_rd_en\[$bank\]" \
    [slice $rd_addr $bank [expr {[llength $rd_addr] / $banks}]] \
    [slice $rd_data $bank [expr {[llength $rd_data] / $banks}]] \
    "bank_wr_en\[$bank\]" \
    [slice $wr_addr $bank [expr {[llength $wr_addr] / $banks}]] \
    [slice $wr_data $bank [expr {[llength $wr_data] / $banks}]] \
    "bank_wr_half\[$bank\]"]
  place_group [expr {1 + $bank}] $pins
}

# Place the spare pins on the east edge by the pin corner
# They lie on M4 a little below the north edge, so that the top reaches them from the slot
# channel through the gap beside the tile.
set spare_pins [concat [bus_bits spare_in] [bus_bits spare_out]]
set spare_top 60.0
set spare_pitch 0.192
set m4_offset 0.012
set m4_pitch 0.048
set k 0
foreach pin $spare_pins {
  set y [expr {$spare_top - $k * $spare_pitch}]
  set y [expr {$m4_offset + $m4_pitch * round(($y - $m4_offset) / $m4_pitch)}]
  place_pin -pin_name $pin -layer M4 -location [list [expr {$die_width - $pin_length / 2.0}] $y] \
    -pin_size [list $pin_length 0.024]
  incr k
}

# Check that no port was left out
set placed [expr {[llength $group0] + $banks * 113 + [llength $spare_pins]}]
set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "placed $placed pins of $ports ports"
}

# Taps
# A tap every 25 um in each row, staggered, keeps every cell within 12.5 um of a tap in its
# own row.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Report the outline
set summary [open $reports/floorplan.summary.rpt w]
puts $summary [format "die %.3f x %.3f um, core %d rows x %d sites" $die_width $die_height $core_rows $core_sites]
close $summary
report_design_area

source flow/common/stage_save.tcl
