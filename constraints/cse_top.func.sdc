# Top constraints, functional mode

# Clocks
set core_period 680
set fabric_period 1250
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Clock-domain crossings
# Every path between the clocks ends in a two-flop synchronizer or in a register that loads a
# hold register while it is stable under an open request. Bound each path to one period of the
# receiving clock, so that a request can never overtake its data.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] $fabric_period
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] $core_period

# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Resets
# Each port reset asserts asynchronously into its reset synchronizer and through it into the
# gated handshake outputs. Bound that to one period of its own clock, so that no transfer is
# accepted in the cycle the reset asserts.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports fabric_rst_n] $fabric_period

# The release is timed at the synchronizer's second stage, so the port itself has no hold check.
set_false_path -hold -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# The layout flow times the core clock's input ports 8 ps tighter, once it has chosen the reference register on
# extracted wires. Its extraction puts less capacitance on the drain's long clock trunks than the sign-off's, so the
# mean arrival, which the drain's registers dominate, comes 12.9 ps earlier at the slow corner and the input
# registers only about 8 ps earlier. On the release 1.3 layout the flow read the core inputs' setup up to 7.7 ps
# better than the sign-off (particle_data[31]), and never better on the sign-off's parasitics. The outputs were left
# without a margin while the flow read them 0.5 to 52 ps stricter than the sign-off; that no longer holds (below).
set input_margin [expr {[info exists ::flow_scan_free] ? 8 : 0}]

# The layout flow times the core clock's outputs 20 ps tighter as well. On base revision 1's integration build flat
# timing read their setup 19.9 ps below the top's own view at the slow corner (drain_valid -0.6 against +19.3 ps).
set output_margin [expr {[info exists ::flow_scan_free] ? 20 : 0}]

# The layout flow also times the core clock's inputs, scan inputs included, for hold 12 ps earlier. The budgets count
# from the register nearest
# the mean arrival, which the sign-off takes among the top's registers and the project's flat timing among all, where
# the tiles' registers dominate. On base revision 1's integration build, whose tiles have a tree of their own and whose
# SRAMs lead by 60 ps, flat timing read every core input's hold 11.0 ps below the top's own view at the fast corner
# (drain_ready -10.6 against +0.4 ps), so the flat choice lies about 11 ps before the top's mean. The outputs' hold
# therefore needs no margin; release 1.4's 46 ps, set when the flat choice lay 46.3 ps after the top's mean, is gone.
set input_hold_margin [expr {[info exists ::flow_scan_free] ? 12 : 0}]
set output_hold_margin 0

# Particle stream
set particle_inputs [get_ports {particle_valid particle_data[*]}]
set_input_delay {*}$core_outside -max [expr {340 + $input_margin}] $particle_inputs
set_input_delay {*}$core_outside -min [expr {-$input_hold_margin}] $particle_inputs
set_output_delay {*}$core_outside -max [expr {340 + $output_margin}] [get_ports particle_ready]
set_output_delay {*}$core_outside -min [expr {-$output_hold_margin}] [get_ports particle_ready]

# Drain stream
set drain_outputs [get_ports {drain_valid drain_data[*] drain_last}]
set_input_delay {*}$core_outside -max [expr {300 + $input_margin}] [get_ports drain_ready]
set_input_delay {*}$core_outside -min [expr {-$input_hold_margin}] [get_ports drain_ready]
set_output_delay {*}$core_outside -max [expr {300 + $output_margin}] $drain_outputs
set_output_delay {*}$core_outside -min [expr {-$output_hold_margin}] $drain_outputs

# Frame control
set_input_delay {*}$core_outside -max [expr {270 + $input_margin}] [get_ports start]
set_input_delay {*}$core_outside -min [expr {-$input_hold_margin}] [get_ports start]
set_output_delay {*}$core_outside -max [expr {270 + $output_margin}] [get_ports done]
set_output_delay {*}$core_outside -min [expr {-$output_hold_margin}] [get_ports done]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 625 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 625 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan
# Chains 0 to 34 are on the core clock and chain 35 on the fabric clock. The enable reaches both
# domains. Each budget is a quarter of its clock's period.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set core_scan_budget [expr {0.25 * $core_period}]
set fabric_scan_budget [expr {0.25 * $fabric_period}]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max $fabric_scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]

set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min [expr {-$input_hold_margin}] $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[35]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[35]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[35]}]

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
  set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk] [expr {2 * $core_period}]
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk] [expr {2 * $fabric_period}]
} else {
  set_case_analysis 0 [get_ports scan_en]
}
