# Slice placement

# Place for timing from the first run
set density 0.65
global_placement -timing_driven -density $density

# Stitch the scan chains by place, then let the placer follow the new nets
stitch_scan_chains 8 scan_in scan_out
global_placement -incremental -timing_driven -density $density

# Buffer the ports and repair slew, load and setup
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
