# Worst flat paths through each slice boundary and inside each level

source [file dirname [info script]]/flat_setup.tcl
set output $env(BOUNDARY_REPORT)
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# Add a heading to the report
proc heading {text} {
  set file [open $::output a]
  puts $file "\n== $text"
  close $file
}

close [open $output w]
heading "run $flat_run, mode $mode, corner [lindex $corners 0]"

# Report the worst setup path through the pins of each placed slice
foreach instance $slice_instances {
  set leaf_pins {}
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
    if {$port in {clk scan_en test_mode} || ($mode eq "func" && $port in {scan_in scan_out})} continue
    set direction [get_property $pin direction]
    foreach leaf [get_pins -of_objects [get_nets [get_full_name $pin]] -filter "direction == $direction"] {
      if {[get_full_name $leaf] ne [get_full_name $pin]} {
        lappend leaf_pins $leaf
      }
    }
  }
  heading "worst setup path through the boundary of $instance"
  report_checks -through $leaf_pins -path_delay max -digits 1 >> $output
  heading "worst hold path through the boundary of $instance"
  report_checks -through $leaf_pins -path_delay min -digits 1 >> $output
  puts "paths: $instance boundary reported"
}

# Report the worst paths that end at the top's own registers and inside the south-west slice
set top_registers {}
set slice_registers {}
foreach register [all_registers -edge_triggered] {
  set name [get_full_name $register]
  if {![string match u_slice_* $name]} {
    lappend top_registers $register
  } elseif {[string match u_slice_sw/* $name]} {
    lappend slice_registers $register
  }
}
heading "worst setup path to a register of the top"
report_checks -to $top_registers -path_delay max -digits 1 >> $output
heading "worst setup path between registers of u_slice_sw"
report_checks -from $slice_registers -to $slice_registers -path_delay max -digits 1 >> $output
heading "worst hold path between registers of u_slice_sw"
report_checks -from $slice_registers -to $slice_registers -path_delay min -digits 1 >> $output
puts "paths: [llength $top_registers] top and [llength $slice_registers] slice registers"
puts "flat: session complete"
