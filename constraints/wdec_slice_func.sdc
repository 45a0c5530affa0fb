# Slice constraints, functional mode

set period 709.0

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Take 10% on the SRAMs, because their Liberty has a typical view only: their delays shrink early and grow late, and
# their setup and hold checks both grow (a hold check is an early check, so its factor is the early one)
foreach macro {fakeram_256x128 fakeram7_64x256} {
  set sram_cells [get_lib_cells */$macro]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_check $sram_cells
  set_timing_derate -early 1.10 -cell_check $sram_cells
}

# Test controls
# Hold test mode low, so that every clock gate follows its enable
set_case_analysis 0 [get_ports test_mode]

# Hold scan enable low. The layout flow sets flow_scan_free to leave it free, so that shift paths get hold repair
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Registered boundary
# The slice side of each boundary group is the specification's (Budgets, Slice boundary), setup or clock to output
# included; the external delay is the rest of the period after the 21 ps of uncertainty
set boundary [expr {$period - 21.0 - 200.0}]

# Spine control and test
set_input_delay {*}$outside -max $boundary [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n scan_in[*]}]
set_output_delay {*}$outside -max $boundary [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Give scan enable and test mode the whole cycle, because they hold for many cycles around each shift and their trees reach every flop and clock gate
set_input_delay {*}$outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]

# Write and code valids enable the clock gates of the input registers, whose clock leaves the tree about 90 ps
# before the registers' mean, so the slice side of these two pins is 290 ps and the top side 230 ps
set valid_boundary [expr {$period - 21.0 - 290.0}]

# Codebook writes
set_input_delay {*}$outside -max $valid_boundary [get_ports book_valid]
set_input_delay {*}$outside -max $boundary [get_ports {book_addr[*] book_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {book_valid book_addr[*] book_data[*]}]
set_output_delay {*}$outside -max $boundary [get_ports book_credit]
set_output_delay {*}$outside -min 0.0 [get_ports book_credit]

# Codes
set_input_delay {*}$outside -max $valid_boundary [get_ports code_valid]
set_input_delay {*}$outside -max $boundary [get_ports {code_last code_set code_scale[*] code_index[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {code_valid code_last code_set code_scale[*] code_index[*]}]
set_output_delay {*}$outside -max $boundary [get_ports code_credit]
set_output_delay {*}$outside -min 0.0 [get_ports code_credit]

# Status and drain control
set_input_delay {*}$outside -max $boundary [get_ports drain_release]
set_input_delay {*}$outside -min 0.0 [get_ports drain_release]
set_output_delay {*}$outside -max $boundary [get_ports {tile_full[*] stat_conflict}]
set_output_delay {*}$outside -min 0.0 [get_ports {tile_full[*] stat_conflict}]

# Drain read
# These pins come straight from the spine's drain issue register to the tile SRAM pins, unregistered in the slice.
# The slice takes 310 ps of the path, the tile SRAM's setup included
set drain_arrival [expr {$period - 21.0 - 310.0}]
set_input_delay {*}$outside -max $drain_arrival [get_ports {drain_read drain_buffer drain_row[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {drain_read drain_buffer drain_row[*]}]

# Row output
# The row data register stands at the tile SRAMs' read pins, across the SRAMs from the pins, so it takes 260 ps
set_output_delay {*}$outside -max $boundary [get_ports row_valid]
set_output_delay {*}$outside -min 0.0 [get_ports row_valid]
set_output_delay {*}$outside -max [expr {$period - 21.0 - 260.0}] [get_ports {row_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {row_data[*]}]
