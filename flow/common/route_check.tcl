# Routed layout check and save

# Check the wires
detailed_route -check_only -output_drc $reports/$stage.drc_check.rpt

# Keep the routed database before judging it
# A copy outlives a failure of the stage, which makes the stage's own database go, so that an ECO can start from it.
write_db $build/$stage.kept.odb
set violations [regexp -all {violation type} [exec cat $reports/$stage.drc_check.rpt]]
set wiring_faults [count_wiring_faults]
puts "router violations: $violations, wiring faults: $wiring_faults"
if {$violations || $wiring_faults} {
  error "$violations router violations and $wiring_faults wiring faults after the $stage stage"
}

# Save before extraction
# Extraction drops the router's patches, so the database is written first.
source flow/common/stage_save.tcl

# Time the extracted layout
# A stage that sets kit_judged is judged on the kit's extraction, as the sign-off extracts, and its slack is read in
# a session for each mode and corner, as the sign-off times them (flow/cse_top/corner_sessions.tcl). The reports
# of this session, with both corners, stay beside them.
if {[info exists kit_judged]} {
  read_kit_parasitics $build/$stage.def $build/$stage.spef
  set session_figures [time_sessions $build/$stage.def $build/$stage.spef verdict]
  set session_slacks [session_slacks $session_figures]
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}
source flow/common/clock_report.tcl
source flow/common/timing_summary.tcl
set summary [open $reports/$stage.summary.rpt a]
puts $summary "router violations $violations, wiring faults $wiring_faults"
close $summary
