# Netlist of a placed level

read_db $::env(NETLIST_DB)

# Leave out the fillers, which have no model
write_verilog -remove_cells {FILLER*} $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT)"
