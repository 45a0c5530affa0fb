# Bad case: the input buffer behind code_valid of the north-east slice 300 ps slower

foreach load [get_pins -of_objects [get_nets u_slice_ne/code_valid] -filter "direction == input"] {
  set cell [$load instance]
  if {[get_full_name $cell] eq "u_slice_ne"} continue
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set_assigned_delay -cell -from $load -to $output -max 300
    puts "bad case: [get_full_name $load] to [get_full_name $output] delayed by 300 ps"
  }
}
