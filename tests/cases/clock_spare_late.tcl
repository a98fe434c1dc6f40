# Tile layout with one late spare cluster

# Read the routed tile
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_db $::env(CASE_LAYOUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the cell that clocks the first spare flop
set flop [$block findInst spare_c00_flop_0]
if {$flop eq "NULL"} {
  error "no spare flop spare_c00_flop_0"
}
set leaf [[[$flop findITerm CLK] getNet] getFirstOutput]
if {$leaf eq "NULL"} {
  error "spare_c00_flop_0 has no clock driver"
}
set leaf [$leaf getInst]
set name [[$leaf getMaster] getName]
if {![string match BUF*_ASAP7_75t_SL $name]} {
  error "[$leaf getName] is $name, not an SLVT buffer"
}

# Swap it for its RVT twin
# The twin shares the footprint and pins, so the routed wires stay as they are, and only the spare
# flops behind it come later.
$leaf swapMaster [$db findMaster [regsub {_SL$} $name _R]]
set loads [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]} }]
puts "clock_spare_late: [$leaf getName] swapped from SLVT to RVT, driving [join $loads {, }]"
write_db $::env(CASE_OUT)
