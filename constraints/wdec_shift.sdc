# Puckrel-WDEC scan shift mode

# Clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held active so that every flip-flop shifts.
set_case_analysis 1 [get_ports scan_en]
# The clock gates' test enable is held active, so every gated branch is clocked while shifting.
set_case_analysis 1 [get_ports test_mode]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% wherever their typical-only views are loaded, because no slow or fast view of them exists.
# Only flat timing loads them; the slice abstract carries its own views at every corner.
foreach macro {fakeram_256x128 fakeram7_64x256} {
  set sram_cells [get_lib_cells -quiet */$macro]
  if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
    # Setup and hold checks grow by 10% too; a hold check is an early check, so its factor is the early one
    set_timing_derate -late 1.10 -cell_check $sram_cells
    set_timing_derate -early 1.10 -cell_check $sram_cells
  }
}

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, which the tester holds or ignores while shifting
set functional_inputs [get_ports {code_valid code_last code_data[*] book_valid book_addr[*] book_data[*] reg_req reg_write reg_addr[*] reg_wdata[*] weight_ready}]
set functional_outputs [get_ports {code_ready book_ready reg_ack reg_rdata[*] weight_valid weight_last weight_data[*]}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Reset
# rst_n is asynchronous and enters only the two-flop synchronizer, so it is bounded to one functional period instead of timed against clk.
set_max_delay -ignore_clock_latency 709 -from [get_ports rst_n]
# The synchronizer resolves a release at any phase of clk, so rst_n has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
