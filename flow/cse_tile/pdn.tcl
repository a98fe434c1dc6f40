# Tile power grid

source flow/common/stage_open.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid with its supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6

# Rails under the cell rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps
# Bank signals leave the north edge on M5 in groups of 11.36 um. A VDD and VSS pair every
# 5.68 um puts every other pair in the gap between two pin groups, so the lane columns below
# each group keep their M5 tracks but for one pair in the middle. The offset places the centre
# of the first strap (VSS), and the pair's centre lies 0.096 um east of it: 5.044 um from the
# core edge at 0.540 puts the first pair's centre at 5.680 um.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.680 -offset 5.044

# M6 straps, also the supply pins
# The top's M7 mesh runs across these, one pair every 20 rows.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513

# Vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

source flow/common/stage_save.tcl
