# Place-and-route hooks

# Report what the worst path of each failing register spends its time on
proc report_path_causes {file {count 200}} {
  report_failing_paths -format tsv -max_count $count -file $file
}

# Count opens and unconnected pins in the routed wires
proc count_wiring_faults {} {
  check_wiring
}

# Align the routing tracks to the rows
proc align_routing_tracks {} {
  align_tracks
}

# Repair setup and hold on the extracted routes, routing each round again
proc repair_on_routes {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] -route_args {-droute_end_iter 64}
}
