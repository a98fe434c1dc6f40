# Tile constraints as a hand-written file, which sources the sign-off's helpers
create_clock -name core_clk -period 680 [get_ports core_clk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] -max 410 [get_ports {bank_rd_data[*]}]
