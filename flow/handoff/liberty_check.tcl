# Tile model against flat timing, one view and corner

set view   $::env(LIBERTY_VIEW)
set corner $::env(LIBERTY_CORNER)
set out    $::env(LIBERTY_OUT)
file delete $out.result
puts "tile liberty: $view view, $corner corner"

# Port groups of the tile
set groups {
  bank_read      output {bank_rd_en[*] bank_rd_addr[*]}
  bank_read_data input  {bank_rd_data[*]}
  bank_write     output {bank_wr_en[*] bank_wr_addr[*] bank_wr_data[*] bank_wr_half[*]}
  particle_in    input  {particle_valid particle_data[*]}
  particle_ready output {particle_ready}
  idle           output {idle}
  reset          input  {core_rst_n}
  scan_in        input  {scan_in[*]}
  scan_out       output {scan_out[*]}
}

# Read the corner's libraries, the model among them for the model view
foreach lib $::env(LIBERTY_LIBS) {
  read_liberty $lib
}

# Link the tile's netlist, or the wrapper around its model
read_verilog $::env(LIBERTY_NETLIST)
link_design $::env(LIBERTY_TOP)
puts "tile liberty: [llength [get_cells *]] instances in $::env(LIBERTY_TOP)"

# Read the tile's parasitics
# The read is logged, so that a name that the netlist lacks shows as a warning there.
set spef_warnings 0
if {$view eq "flat"} {
  log_begin $out.spef.log
  read_spef $::env(LIBERTY_SPEF)
  log_end
  set spef_warnings [regexp -all -line {^\[WARNING} [exec cat $out.spef.log]]
}

# Read the constraints and propagate the clock
# Both views read the port delays from the clock edge at the port, without a reference pin,
# because the model has no register to refer to. The flat tile's clock then reaches its
# registers late by its insertion delay, as the model's arcs assume.
log_begin $out.sdc.log
read_sdc $::env(LIBERTY_SDC)
set_propagated_clock [all_clocks]
log_end
set sdc_warnings [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing)} [exec cat $out.sdc.log]]

# Find the worst path of a group
# Unlike the flat timing check, a group without a path gives none rather than an error, so that
# the summary can name every group that lost its arcs.
proc worst_path {direction ports delay} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -path_delay $delay -sort_by_slack -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $delay -sort_by_slack -group_path_count 1]
  }
  if {![llength $ends]} {
    return none
  }
  set end [lindex $ends 0]
  format "%.1f %s %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

# Measure every group and keep its worst paths
set result [open $out.result.new w]
puts $result "view $view"
puts $result "corner $corner"
puts $result "spef_warnings $spef_warnings"
puts $result "sdc_warnings $sdc_warnings"
file delete $out.setup.rpt $out.hold.rpt
foreach {name direction patterns} $groups {
  set ports [get_ports -quiet $patterns]
  puts $result "$name ports [llength $ports]"
  if {![llength $ports]} {
    puts "tile liberty: no ports match $patterns"
    continue
  }
  foreach delay {max min} check {setup hold} {
    set path [worst_path $direction $ports $delay]
    puts $result "$name $check $path"
    set report [open $out.$check.rpt a]
    puts $report "== $name"
    close $report
    if {$direction eq "input"} {
      report_checks -from $ports -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 1 >> $out.$check.rpt
    } else {
      report_checks -to $ports -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 1 >> $out.$check.rpt
    }
  }
  puts "tile liberty: $name measured"
}
puts $result "end"
close $result
file rename -force $out.result.new $out.result
puts [exec cat $out.result]
