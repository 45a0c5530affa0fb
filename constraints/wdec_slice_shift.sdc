# Slice constraints, scan shift mode

set period 5000.0
set boundary 2000.0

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
# Shift holds scan enable and test mode high, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Boundary
# Shift runs at 200 MHz, so each port gets 40% of the period outside the slice
set_input_delay {*}$outside -max $boundary [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n scan_in[*]}]
set_output_delay {*}$outside -max $boundary [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
set_input_delay {*}$outside -max $boundary [get_ports {book_valid book_addr[*] book_data[*] code_valid code_last code_set code_scale[*] code_index[*] drain_release drain_read drain_buffer drain_row[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {book_valid book_addr[*] book_data[*] code_valid code_last code_set code_scale[*] code_index[*] drain_release drain_read drain_buffer drain_row[*]}]
set_output_delay {*}$outside -max $boundary [get_ports {book_credit code_credit tile_full[*] stat_conflict row_valid row_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {book_credit code_credit tile_full[*] stat_conflict row_valid row_data[*]}]
