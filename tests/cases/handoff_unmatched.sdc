# Bad case of the hand-off constraint check: objects that the top does not have

create_clock -name clk -period 709 [get_ports clk]
set_input_delay 355 -clock clk [get_ports code_payload]
set_false_path -from [get_pins u_code_in.missing_register/CLK]
set_load 5 [get_nets weight_bus]
