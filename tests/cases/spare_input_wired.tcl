# Top layout with one spare gate's input taken off its tie, as a change would take it

set block [ord::get_db_block]

# Find the first spare NAND gate of a core cluster
set gate ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_([^_]+)_nand2_0$} [$inst getName] -> cluster] && $cluster ne "ahb"} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  error "spare_input_wired: no spare NAND gate"
}

# Move its A input onto the scan enable's net
set net [[$block findBTerm scan_en] getNet]
set pin [$gate findITerm A]
$pin disconnect
$pin connect $net
puts "spare_input_wired: [$gate getName]/A taken off its tie onto net [$net getName]"
