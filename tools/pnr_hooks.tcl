# Layout tool hooks

# List the worst late path of each failing register or port, with its logic and wire shares
proc hook_after_report {name} {
  report_failing_paths -format tsv -max_count 200 -file $::env(FLOW_OUTPUT)/reports/${name}_failing.tsv
}


# Count opens, shorts and off-grid wires of the routed layout
proc hook_check_wiring {} {
  return [check_wiring]
}
