# Top netlist and parasitics from its layout

set layout $::env(FLAT_TOP_LAYOUT)
set out    $::env(FLAT_TOP_OUT)
file mkdir [file dirname $out]
file delete $out.v $out.spef $out.source

# Read the layout, tiles and SRAMs by their Liberty
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $layout
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Extract the routed wires, or estimate them from the placement
# Extraction is taken only when every net with pins on two cells has wires, so that a layout
# that is partly routed is never read as routed.
set routed 0
set open 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr open
  } else {
    incr routed
  }
}
if {$routed > 0 && $open == 0} {
  puts "top parasitics: $layout is routed, extracting"
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out.spef
  set source "extracted from $layout"
} else {
  puts "top parasitics: $layout has $open nets without wires, estimating from the placement"
  estimate_parasitics -placement -spef_file $out.spef
  set source "estimated from the placement of $layout"
}

# Write the netlist without fillers, and where the parasitics came from
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $out.v
set handle [open $out.source w]
puts $handle $source
close $handle
