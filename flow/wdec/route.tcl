# Top routing

set output $::env(FLOW_OUTPUT)
set rules $::kit_dir/rcx_patterns.rules
set constraints $root/constraints/wdec_func.sdc
# Aim 10 ps above zero for hold: flat timing reads a path out of a slice up to 6 ps worse than the slice's view does
set hold_margin 10

# Let the wire estimates follow the extraction rules
set_extraction_rules_file $rules

# Route globally on M2 to M7
global_route -congestion_report_file $output/reports/congestion.rpt
estimate_parasitics -global_routing

# Read the constraints again, so that the port delays count from the mean clock arrival on routed wires
read_sdc $constraints
set_propagated_clock [all_clocks]
report_stage global_route

# Repair slew, load, setup and hold on the global routes, then legalize and route what moved
repair_design
repair_timing -setup
unset_dont_use $::kit_hold_cells
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $output/reports/congestion_repaired.rpt
check_placement
estimate_parasitics -global_routing
report_stage global_route_repaired

# Place decaps before the detailed route, so that the router sees their M1 shapes
# They take about half of the free row space and leave the rest to the ECO
source $root/flow/lib/decap.tcl
place_decaps 40 0.6 5

# Route in detail, with M1 for pin access only
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $output/reports/route_drc.rpt -verbose 1

# Fill the rows, join the supplies and check the wiring
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
report_decaps route
set faults [flow_hook check_wiring]
if {$faults eq ""} {
  set faults "not counted"
}
detailed_route -check_only -output_drc $output/reports/final_drc.rpt
puts "stage: route wiring faults $faults"

# Save before extraction, which drops the router's patches
save_stage route

# Extract and time each corner
extract_parasitics -ext_model_file $rules
write_spef $output/route.spef
foreach corner $corners {
  read_spef -corner $corner $output/route.spef
}
read_sdc $constraints
set_propagated_clock [all_clocks]
report_stage route
report_gate route $output/reports/final_drc.rpt $constraints
foreach corner $corners {
  write_report route_${corner}.rpt [list report_checks -path_delay min_max -scenes $corner -digits 1]
}
