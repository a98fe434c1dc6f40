# Constraints on the extracted routes

# Read the constraints again on the extracted wires
# The stage read them at its start, before the fast scene and without wires, so the port budgets counted from the
# register nearest the mean arrival of that timing at the slow corner alone. The sign-off chooses it on extracted
# wires, and on the release 1.3 layout the two choices moved the particle inputs' hold at the fast corner by 8 ps.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
log_begin $reports/$stage.routed_sdc.log
read_sdc $::env(SDC)
log_end
