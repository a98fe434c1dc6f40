# Place-and-route hooks

# Report what the worst path of each failing register spends its time on
proc report_path_causes {file {count 200}} {
  report_failing_paths -format tsv -max_count $count -file $file
}

# Count opens and unconnected pins in the routed wires
proc count_wiring_faults {} {
  check_wiring
}
