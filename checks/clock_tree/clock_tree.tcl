# Clock tree check of one level

set level   $::env(CLOCK_LEVEL)
set layout  $::env(CLOCK_LAYOUT)
set reports $::env(CLOCK_DIR)
set stage   $level
set skew_percent $::env(CLOCK_SKEW_PERCENT)
set skew_limit_ps $::env(CLOCK_SKEW_PS)
file mkdir $reports
file delete $reports/$level.result
puts "clock tree: $level from $layout"

# Read both corners and the layout
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $layout
source flow/common/fast_scene.tcl

# Read the functional constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires
# A layout that is not routed throughout is timed on wires estimated from its placement, and its
# result says so.
set open 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 &&
      [$net getWire] eq "NULL"} {
    incr open
  }
}
if {$open == 0} {
  set parasitics extracted

  # Give the layers the platform's wire values before extracting
  # A database built from a DEF, such as that of a metal change, has none, and its clocks then extracted
  # about 10 ps later at the slow corner than on the same layout's own database.
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
  set parasitics "estimated from placement, $open nets without wires"
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  estimate_parasitics -placement
}
puts "clock tree: parasitics $parasitics"

# Report insertion delay and skew by the flow's own clock report
source flow/common/clock_report.tcl
source flow/common/tile_model.tcl

# Measure a group of clock pins
proc spread {pins clock scene} {
  set values {}
  foreach pin $pins {
    set latency [pin_latency $pin $clock $scene]
    if {$latency eq ""} {
      error "[get_full_name $pin] has no arrival of $clock at the $scene corner"
    }
    lappend values $latency
  }
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end] $values
}

proc figures {name values} {
  lassign $values low mean high
  format "%-28s %5d pins, %6.1f %6.1f %6.1f ps, skew %5.1f ps" $name [llength [lindex $values 3]] $low $mean $high \
    [expr {$high - $low}]
}

# Find a pin of an instance by name, since instance names hold brackets
proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_name $pin] eq $name} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no pin $name"
}

proc clocked_by {pin clock} {
  expr {$clock in [lmap found [get_property $pin clocks] { get_name $found }]}
}

# Find the slot of a bank SRAM by its name
proc bank_slot {pin} {
  if {[regexp {^g_slot\\?\[(\d+)\\?\]\.g_bank\\?\[\d+\\?\]\.} [get_full_name $pin] -> slot]} {
    return $slot
  }
  return -1
}

# Confirm that a bank's write address comes from the tile of its slot
proc check_slot {tile clock_pin} {
  set bank [get_property $clock_pin instance]
  foreach pin [get_fanin -to [cell_pin $bank {waddr_in[0]}] -startpoints_only] {
    if {[string match "$tile/*" [get_full_name $pin]]} {
      return
    }
  }
  error "the write address of [get_full_name $bank] does not come from $tile"
}

# Sort the clock pins
set macros {}
set sram_pins {}
set tile_pins {}
# The SRAM's Liberty does not mark it as a macro, so it is known by name.
foreach cell [get_cells *] {
  if {![get_property $cell is_macro] && [get_property $cell ref_name] ni {cse_tile fakeregfile_128x64}} {
    continue
  }
  lappend macros [get_full_name $cell]
  if {[get_property $cell ref_name] eq "fakeregfile_128x64"} {
    lappend sram_pins [cell_pin $cell rclk] [cell_pin $cell wclk]
  } elseif {[get_property $cell ref_name] eq "cse_tile"} {
    lappend tile_pins [cell_pin $cell core_clk]
  }
}

# Find the registers on port paths
# A register counts when a constrained path runs from an input port to it or from it to an
# output port in this mode, so ports held by case analysis add none.
set port_registers {}
foreach {direction ports} [list -from [all_inputs] -to [all_outputs]] {
  foreach end [find_timing_paths $direction $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end [expr {$direction eq "-from" ? "endpoint" : "startpoint"}]]
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
  }
}

# Find the spare flops and the registers that they must not share a buffer with
# Spare flops are named spare_<cluster>_flop_<n>. The slice plan, where a level has one, adds the
# registers of its slice columns to those on port paths.
proc plain_name {inst} {
  regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
  return $name
}
set block [ord::get_db_block]
set slice_registers [dict create]
if {[info exists ::env(CLOCK_SLICES)] && $::env(CLOCK_SLICES) ne ""} {
  set plan [open $::env(CLOCK_SLICES)]
  gets $plan
  while {[gets $plan line] >= 0} {
    dict set slice_registers [lindex [split $line \t] 0] 1
  }
  close $plan
  if {![dict size $slice_registers]} {
    error "the slice plan $::env(CLOCK_SLICES) names no register"
  }
}
# Judge the spare flops' rules, or only report them at a level that does not take them yet
set spare_judged [expr {[info exists ::env(CLOCK_SPARE_RULES)] && $::env(CLOCK_SPARE_RULES) eq "1"}]
set spare_findings {}
proc spare_fault {text} {
  global spare_judged faults spare_findings
  if {$spare_judged} {
    lappend faults $text
  } else {
    lappend spare_findings $text
  }
}

proc is_spare {inst} {
  regexp {^spare_.*_flop_\d+$} [$inst getName]
}
proc is_kept {inst} {
  global port_registers slice_registers
  set name [string map {\\ {}} [$inst getName]]
  expr {[dict exists $port_registers $name] || [dict exists $slice_registers [plain_name $inst]]}
}

# Trace a register's clock pin back to the port through buffers, inverters and gates
proc clock_cells {inst} {
  set cells {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} break
    set cell [$driver getInst]
    lappend cells $cell
    set iterm NULL
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
        set iterm $pin
        break
      }
    }
  }
  return $cells
}

set result [open $reports/$level.result.new w]
puts $result "parasitics $parasitics"
set faults {}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set period [get_property [get_clocks $clock] period]
  set bound [expr {min($skew_percent / 100.0 * $period, $skew_limit_ps)}]

  # Split the clock's registers into flops and macros
  set flops {}
  set on_ports {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_full_name $cell] in $macros || [get_property $cell is_clock_gate]} {
      continue
    }
    lappend flops $pin
    if {[dict exists $port_registers [get_full_name $cell]]} {
      lappend on_ports $pin
    }
  }
  if {![llength $flops]} {
    lappend faults "$clock has no registers"
    continue
  }
  set spares {}
  set others {}
  foreach pin $flops {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[is_spare $inst]} {
      lappend spares $pin
    } else {
      lappend others $pin
    }
  }

  # Find the buffers that clock a spare and a kept register on one net
  # A buffer's own output net is judged, so that a spare never loads a leaf of a port, slice or
  # bank-port register. The last cell that a spare shares with any kept register is reported too.
  if {[llength $spares]} {
    set spare_drivers [dict create]
    set spare_paths [dict create]
    foreach pin $spares {
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      set cells [clock_cells $inst]
      if {[llength $cells]} {
        dict lappend spare_drivers [lindex $cells 0] [$inst getName]
      }
      foreach cell $cells {
        dict set spare_paths $cell 1
      }
    }
    set shared {}
    set split ""
    set split_depth -1
    foreach pin $others {
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      if {![is_kept $inst]} continue
      set cells [clock_cells $inst]
      if {[llength $cells] && [dict exists $spare_drivers [lindex $cells 0]]} {
        dict set shared [lindex $cells 0] [$inst getName] 1
      }
      set depth [llength $cells]
      foreach cell $cells {
        if {[dict exists $spare_paths $cell]} {
          if {$depth > $split_depth} {
            set split $cell
            set split_depth $depth
          }
          break
        }
        incr depth -1
      }
    }
    if {$split eq ""} {
      puts $result "line spare flops: no cell of their branch clocks a kept register; it leaves at the $clock port"
    } else {
      puts $result [format "line spare flops: their branch leaves the kept registers' tree below %s, %d cells from the %s port" \
        [$split getName] $split_depth $clock]
    }
    dict for {cell kept} $shared {
      set names [lmap name [dict keys $kept] { string map {\\ {}} $name }]
      spare_fault [format "%s: %s drives %d spare flops and %d kept registers, such as %s and %s" $clock [$cell getName] \
        [llength [dict get $spare_drivers $cell]] [llength $names] [lindex [dict get $spare_drivers $cell] 0] [lindex $names 0]]
    }
    puts $result [format "figure spare_shared_buffers %s %d" $clock [dict size $shared]]
  }

  set clock_srams [lmap pin $sram_pins { expr {[clocked_by $pin $clock] ? $pin : [continue]} }]
  set clock_tiles [lmap pin $tile_pins { expr {[clocked_by $pin $clock] ? $pin : [continue]} }]

  foreach scene {slow fast} {
    set heading [format "%s %s, period %.0f ps, port register bound %.1f ps" $clock $scene $period $bound]
    puts $heading
    puts $result "heading $heading"
    set registers [spread $flops $clock $scene]
    puts $result "line [figures registers $registers]"
    set mean [lindex $registers 1]

    # Hold registers on port paths near the mean arrival
    if {[llength $on_ports]} {
      set port_values [spread $on_ports $clock $scene]
      set worst 0.0
      set worst_pin ""
      foreach pin $on_ports value [lindex $port_values 3] {
        if {abs($value - $mean) > abs($worst)} {
          set worst [expr {$value - $mean}]
          set worst_pin [get_full_name $pin]
        }
      }
      puts $result "line [figures {registers on port paths} $port_values]"
      puts $result [format "line %-28s %+.1f ps from the mean at %s" {  farthest} $worst $worst_pin]
      if {abs($worst) > $bound} {
        lappend faults [format "%s %s: register %s is %+.1f ps from the mean arrival, beyond %.1f ps" \
          $clock $scene $worst_pin $worst $bound]
      }
      puts $result [format "figure port_skew %s %s %.1f %.1f" $clock $scene $worst $bound]
    }

    # Hold each spare flop within the spread of the other registers
    if {[llength $spares]} {
      set spare_values [spread $spares $clock $scene]
      lassign [spread $others $clock $scene] low other_mean high
      puts $result "line [figures {spare flops} $spare_values]"
      puts $result "line [figures {other registers} [spread $others $clock $scene]]"
      set outside 0
      foreach pin $spares value [lindex $spare_values 3] {
        if {$value < $low || $value > $high} {
          incr outside
          spare_fault [format "%s %s: spare flop %s at %.1f ps, outside the other registers' %.1f to %.1f ps" \
            $clock $scene [get_full_name $pin] $value $low $high]
        }
      }
      set inside [expr {min([lindex $spare_values 0] - $low, $high - [lindex $spare_values 2])}]
      puts $result [format "line %-28s %d of %d outside the others' spread, %+.1f ps inside at the nearer edge" \
        {  spare flops against it} $outside [llength $spares] $inside]
      puts $result [format "figure spare_inside %s %s %.1f" $clock $scene $inside]
    }

    # Report the SRAM and tile clock pins
    if {[llength $clock_srams]} {
      puts $result "line [figures {SRAM clock pins} [spread $clock_srams $clock $scene]]"
    }
    if {[llength $clock_tiles]} {
      puts $result "line [figures {tile clock pins} [spread $clock_tiles $clock $scene]]"
    }

    # Compare each slot's banks with its tile's registers
    # A tile's registers are reached at its clock pin's arrival plus the insertion delay of its
    # timing model, earliest and latest, at the slew at that pin.
    foreach pin $clock_tiles {
      set tile [get_full_name [get_property $pin instance]]
      if {![regexp {^u_tile(\d+)$} $tile -> slot]} {
        error "tile instance $tile does not name its slot"
      }
      set model $::env(CLOCK_TILE_MODEL_$scene)
      set arrival [pin_latency $pin $clock $scene]
      set slew [rise_slew $pin $scene]
      set earliest [expr {$arrival + [tree_path $model min_clock_tree_path $slew]}]
      set latest [expr {$arrival + [tree_path $model max_clock_tree_path $slew]}]
      set banks [lmap sram $clock_srams { expr {[bank_slot $sram] == $slot ? $sram : [continue]} }]
      if {[llength $banks] != 16} {
        error "slot $slot has [llength $banks] bank SRAM clock pins, not 16"
      }
      check_slot $tile [lindex $banks 0]
      lassign [spread $banks $clock $scene] bank_low bank_mean bank_high
      set tile_mean [expr {($earliest + $latest) / 2.0}]
      puts $result [format "line slot %d: tile pin %.1f, its registers %.1f to %.1f, bank SRAMs %.1f to %.1f ps, banks lead by %.1f ps (latest to earliest) and %.1f ps (mean to mean)" \
        $slot $arrival $earliest $latest $bank_low $bank_high [expr {$earliest - $bank_high}] [expr {$tile_mean - $bank_mean}]]
      puts $result [format "figure slot_lead %s %s %d %.1f %.1f" $clock $scene $slot [expr {$earliest - $bank_high}] \
        [expr {$tile_mean - $bank_mean}]]
      if {$bank_high >= $earliest} {
        lappend faults [format "%s %s: a bank SRAM of slot %d is clocked at %.1f ps, not ahead of its tile's earliest register at %.1f ps" \
          $clock $scene $slot $bank_high $earliest]
      }
    }
  }
}

# Record the verdict
foreach finding $spare_findings {
  puts $result "line not judged at this level: $finding"
}
foreach fault $faults {
  puts $result "fault $fault"
}
puts $result [expr {[llength $faults] ? "verdict FAIL" : "verdict PASS"}]
close $result
file rename -force $reports/$level.result.new $reports/$level.result
foreach line [split [string trim [exec cat $reports/$level.result]] \n] {
  puts "clock tree: [regsub {^(line|heading) } $line {}]"
}
