# Bad case: one register clock pin of the south-west slice (or of the slice alone) 100 ps late

set prefix [expr {$::level eq "wdec" ? "u_slice_sw/*" : "*"}]
set sink [lindex [lsort [lsearch -all -inline [lmap pin [all_registers -clock_pins] { get_full_name $pin }] $prefix]] end]
set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $sink]] -filter "direction == output"] 0]
set_assigned_delay -net -from $driver -to [get_pins $sink] -max 100
set_assigned_delay -net -from $driver -to [get_pins $sink] -min 100
puts "bad case: clock net from [get_full_name $driver] to $sink delayed by 100 ps"
