# Tile constraints, functional mode

# Clock
create_clock -name core_clk -period 680 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
# The tile's timing views are written with sdc_without_drivers set, because a driving cell on
# the clock port would be counted into every arc of the model.
if {![info exists sdc_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# Each budget is the top's share of a register-to-register path at 680 ps less 20 ps of
# uncertainty, with the SRAM clock 60 ps ahead of the tile's registers. The spare time of a
# path is split about evenly between the top and the tile.
#   bank outputs: top wire and bank mux 90 + SRAM setup 50 + early SRAM clock 60 = 200,
#     tile clock to output 120, so 200 + 340 / 2 = 370, rounded to 360; the SRAM write path has
#     about 270 ps to spare, so the top takes the 10 ps.
#   bank read data: SRAM clock to output 218 + 10% = 240, less 60, plus a top wire of 40 = 220,
#     tile input wire and setup 80, so 220 + 360 / 2 = 400, rounded to 410.
#   particle port: feeder SRAM output 210 + feeder mux 40 + wire 40 = 290, tile 100, so 420.
#   particle_ready: top wire 40 + feeder pop and SRAM read address 120 + setup 50 + early clock 60
#     = 270, tile 120, so 405, rounded to 390.
#   idle: top wire 60 + flush logic 60 + setup 20 = 140, tile 120, so 340.
#   core_rst_n: reset stage register 60 + wire 60 = 120, tile reset tree and setup 180, so 300.
#   scan ports: top port budget 170 (25% of the period) + top wire 150 = 320; scan_en and
#     scan_in need 240 in the tile (370), scan_out 120 (430).
# Hold: the SRAM's 50 ps hold less its 60 ps early clock is covered by the top's shortest wire
# and mux, so bank outputs have no minimum outside; bank read data arrive no sooner than
# 218 - 10% - 60 = 136 after the clock. Every other port has a register on the far side.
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
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 370 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

# Hold the scan enable low
# The functional mode is defined with scan_en = 0, so the enable is a constant there and no path
# starts from it. It switches only in test, with both clocks at the shift period, and the shift
# mode times its paths into every scan flop and clock gate against its port budget. The layout
# flow sets flow_scan_free and leaves the enable free in this mode too, so that the shift paths
# between chain neighbours get hold repair; it then gives the enable's own paths two cycles, which
# the shift mode's timing at 5.0 ns covers.
if {[info exists ::flow_scan_free]} {
  # Paths from the enable are constant in the functional sign-off mode, so the flow bounds them loosely.
  set_multicycle_path -setup 2 -from [get_ports scan_en]
  set_multicycle_path -hold 1 -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}
set_output_delay {*}$outside -max 430 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
