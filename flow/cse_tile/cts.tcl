# Tile clock tree

source flow/common/stage_open.tcl
source flow/common/fast_scene.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Price clock wires as M5
# The platform's value for clock wires (51 ohm/um) is that of the lowest layers, while the
# tree's trunks run on M4 to M6 (19 ohm/um on M5).
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build the tree through both clock gates
# Sign-off keeps every register on a port path within 30 ps of the mean clock arrival, so the
# tree builder may not spend skew on data paths beyond a bound well inside that. Left to
# itself it took RVT buffers, and the insertion delay rose from about 230 to 320 ps, so the
# tree is built from the SLVT buffers.
set tree_buffers [lmap size {4f 6f 8 10 12f 16f 24} { string cat BUFx$size _ASAP7_75t_SL }]
clock_tree_synthesis -max_skew 20 -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL

# Time the ports against the tree
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
set ::flow_scan_free 1
read_sdc $::env(SDC)
estimate_parasitics -placement
source flow/common/clock_report.tcl

# Repair setup at the slow corner and hold at the fast one
# The slices stay locked, so repairs leave their registers in place. Hold gets a margin of
# 12 ps: the tile's hold reads 4 to 6 ps worse when the top is timed flat, and sign-off's own
# extraction read the fast corner's hold 2 ps below the flow's figure.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose -report_file_name $reports/cts.check.rpt
estimate_parasitics -placement

# Reports
source flow/common/clock_report.tcl
source flow/common/timing_summary.tcl
source flow/common/slice_report.tcl

source flow/common/stage_save.tcl
