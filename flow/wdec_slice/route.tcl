# Slice routing

set output $::env(FLOW_OUTPUT)
set period [get_property [get_clocks clk] period]
set hold_margin 5
set setup_margin 20
set rules $::kit_dir/rcx_patterns.rules

# Let the wire estimates follow the extraction rules
set_extraction_rules_file $rules

# Delay each SRAM clock pin that the tree reaches well before every register
# The tree builder balances the SRAMs against the registers only coarsely, and one bank 20 ps early takes the spread over the slice's 60 ps
# A lead of 11.6 ps, a tile SRAM's in slice route 13, became a lag, since the buffer adds 27 ps at FF and more at SS,
# and the SRAM's write data kept 3.7 ps of hold at sign-off, so a pin is delayed only where it leads by more than 16.5 ps
estimate_parasitics -placement
set early_limit 16.5
set arrivals {}
dict for {pin time} [dict get [::clock_arrival::sinks clk] ss] {
  dict set arrivals [get_full_name $pin] $time
}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [string map {\\ {}} [$inst getName]]/clk
  }
}
set first_register [tcl::mathfunc::min {*}[dict values [dict remove $arrivals {*}$macro_pins]]]
foreach pin $macro_pins {
  set early [expr {$first_register - [dict get $arrivals $pin]}]
  if {$early > $early_limit} {
    set delay [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins $pin] \
      -buffer_name clock_delay -net_name clock_delay]
    set_dont_touch $delay
    puts [format "route: %s clocked %.1f ps before the first register, delayed by %s" $pin $early [get_full_name $delay]]
  }
}
detailed_placement

# Keep room for the detailed router where the global route crowds
# The bank pin channels fill M2 and M3 with pin access and short hops, while M4 to M6 stay under 30% full
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.15
global_route -congestion_report_file $output/reports/congestion.rpt
estimate_parasitics -global_routing

# Read the constraints again, so that the port delays count from the mean clock arrival on routed wires
read_sdc $constraints
set_propagated_clock [all_clocks]
report_stage global_route

# Repair slew, load, setup and hold on the global routes
# Test mode is freed for the slew repair alone, because its case analysis hides its net to the clock gates from the repair
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# Repair hold first where the settings ask for it, because a setup repair that leaves hold missed is taken back whole.
# At two lanes the tile SRAMs' write data comes straight from registers clocked before the SRAMs, and the 55 ps hold
# check left such a repair -2 ps short at these pins, which kept 70 ps of setup missed on the global routes.
if {[info exists ::slice_hold_before_setup] && $::slice_hold_before_setup} {
  unset_dont_use $::kit_hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $::kit_hold_cells
}
repair_timing -setup
unset_dont_use $::kit_hold_cells
repair_timing -hold -hold_margin $hold_margin

# Legalize what the repair added, and route the nets it moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $output/reports/congestion_repaired.rpt
check_placement
estimate_parasitics -global_routing
report_stage global_route_repaired

# Stop short of the detailed route while timing is far from met
set worst [sta::worst_slack -max]
set least [expr {-0.02 * $period}]
if {$worst < $least} {
  error "route: setup slack $worst ps after global route repair is below $least ps"
}

# Repair antennas on the global routes
if {[check_antennas -report_file $output/reports/antenna_global.rpt] > 0} {
  repair_antennas -jumper_only
}

# Place decaps before the detailed route, so that the router sees their M1 shapes
# They take about half of the free row space, in groups with a buffer's width free on each side, because the repair on routed wires needs free sites
source $root/flow/lib/decap.tcl
place_decaps 40 0.6 5

# Route in detail on M2 to M6, with M1 for pin access only
set route_layers {-bottom_routing_layer M2 -top_routing_layer M6}
detailed_route {*}$route_layers -output_drc $output/reports/route_drc.rpt -verbose 1

# Read the constraints again on extracted wires, so that the repair counts port delays from the final mean arrival
extract_parasitics -ext_model_file $rules -for_timing
read_sdc $constraints
set_propagated_clock [all_clocks]

# Repair timing on extracted wires, routing each round again
# Aim 20 ps above zero, because sign-off's extraction reads about a fifth more capacitance on the long port nets and takes up to 10 ps off such a path
# Extract every net exactly, so that the repair sees the slack of the final extraction
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rules -exact] \
  -route_args [concat $route_layers [list -output_drc $output/reports/repair_drc.rpt]]

# Fill the rest of the rows with plain fillers of every threshold voltage
# Decap cells are left out here, because their M1 shapes could meet the routed pin access
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
report_decaps route

# Check wiring, antennas and rules
set faults [flow_hook check_wiring]
if {$faults eq ""} {
  set faults "not counted"
}
set antennas [check_antennas -report_file $output/reports/antenna.rpt]
detailed_route -check_only -output_drc $output/reports/final_drc.rpt
puts "stage: route wiring faults $faults antenna violations $antennas"

# Save before extraction, which drops the router's patches
save_stage route

# Extract and read the parasitics for each corner
extract_parasitics -ext_model_file $rules
write_spef $output/route.spef
foreach corner $corners {
  read_spef -corner $corner $output/route.spef
}
read_sdc $constraints
set_propagated_clock [all_clocks]
report_clock_tree route clk
report_stage route
report_gate route $output/reports/final_drc.rpt $constraints
foreach corner $corners {
  write_report route_${corner}.rpt [list report_checks -path_delay min_max -scenes $corner -digits 1]
}
