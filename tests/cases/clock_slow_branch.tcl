# Tile layout with one slow clock branch

# Read the routed tile
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_db $::env(CASE_LAYOUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the register behind a bank write data port
set port [$block findBTerm {bank_wr_data[0]}]
set driver [[$port getNet] getFirstOutput]
set register ""
while {$driver ne "NULL" && $register eq ""} {
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    set register $inst
    break
  }
  set input [lindex [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0]
  set driver [[$input getNet] getFirstOutput]
}
if {$register eq ""} {
  error "no register drives bank_wr_data\[0\]"
}
puts "clock_slow_branch: register [$register getName]"

# Swap every SLVT clock buffer from that register up to the root for its RVT twin
# The twins share the footprint and pins, so the routed wires stay as they are.
set swapped 0
set net [[$register findITerm CLK] getNet]
while {$net ne "NULL"} {
  set source [$net getFirstOutput]
  if {$source eq "NULL"} {
    break
  }
  set buffer [$source getInst]
  set name [[$buffer getMaster] getName]
  if {![string match BUF*_ASAP7_75t_SL $name]} {
    break
  }
  $buffer swapMaster [$db findMaster [regsub {_SL$} $name _R]]
  incr swapped
  set net [[$buffer findITerm A] getNet]
}
if {$swapped == 0} {
  error "no SLVT clock buffer drives [$register getName]"
}
puts "clock_slow_branch: $swapped clock buffers swapped from SLVT to RVT"
write_db $::env(CASE_OUT)
