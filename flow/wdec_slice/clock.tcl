# Slice clock tree

# Build the tree from the mid-edge pin with SLVT buffers and M5 wire values, the SRAM clock pins among the register sinks
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -max_skew 50

# Stitch the chains again, keeping the flops of each leaf together
stitch_scan_chains 8 scan_in scan_out 1

# Read the constraints again, so that the port delays count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Repair hold on the drain read pins against an arrival 10 ps earlier than the constraints give. They reach the tile
# SRAMs without a register, and sign-off's extraction read their hold 2.5 ps worse than the router's after routing.
# A derivative that registers them in the slice leaves this out.
if {![info exists ::slice_drain_registered]} {
  set_input_delay {*}[at_mean_arrival clk] -min -10.0 [get_ports {drain_read drain_buffer drain_row[*]}]
}

# Repair setup, then hold at both corners, then the slew of what hold repair added
# A hold margin of 5 ps covers the few picoseconds that hold inside the slice loses in flat timing
set hold_margin 5
estimate_parasitics -placement
repair_timing -setup

# Free the hold cells for hold repair alone, so that port buffers and setup repair never pick these slow cells
unset_dont_use $::kit_hold_cells
repair_timing -hold -hold_margin $hold_margin
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_tree clock clk
report_stage clock
save_stage clock
