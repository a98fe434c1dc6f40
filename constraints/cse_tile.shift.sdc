# Tile constraints, scan shift mode

# Clock
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
if {![info exists sdc_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# The functional ports keep their functional budgets, which rest on wires and the SRAM rather
# than on the period. The scan ports get the top's port budget of 25% of the period (1250)
# plus 150 of top wire. scan_en is timed here too, so that the switch into and out of shift is
# checked: it gets the top's 1250 plus 500 for the top's buffer tree across the die.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Bank ports
set bank_outputs [get_ports {bank_rd_en[*] bank_rd_addr[*] bank_wr_en[*] bank_wr_addr[*] bank_wr_data[*] bank_wr_half[*]}]
set_output_delay {*}$outside -max 360 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs
set_input_delay {*}$outside -max 410 [get_ports {bank_rd_data[*]}]
set_input_delay {*}$outside -min 135 [get_ports {bank_rd_data[*]}]

# Particle port
set particle_inputs [get_ports {particle_valid particle_data[*]}]
set_input_delay {*}$outside -max 420 $particle_inputs
set_input_delay {*}$outside -min 0 $particle_inputs
set_output_delay {*}$outside -max 390 [get_ports particle_ready]
set_output_delay {*}$outside -min 0 [get_ports particle_ready]

# Status and reset
set_output_delay {*}$outside -max 340 [get_ports idle]
set_output_delay {*}$outside -min 0 [get_ports idle]

# Spare pins
# Unread inputs and tied outputs in the base. A change in metal that puts a top register behind
# them gets the budgets of the particle port and of idle.
set_input_delay {*}$outside -max 420 [get_ports {spare_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {spare_in[*]}]
set_output_delay {*}$outside -max 340 [get_ports {spare_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {spare_out[*]}]
set_input_delay {*}$outside -max 300 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Scan
set_input_delay {*}$outside -max 1750 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 1400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
