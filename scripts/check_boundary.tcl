# Slice boundary paths in flat timing

source [file dirname [info script]]/flat_setup.tcl
set corner [lindex $corners 0]
set output $env(BOUNDARY_REPORT)

# Let the clock pass the clock gates in shift, because a gate whose test enable is held at 1 passes no edge in this timer
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  puts "boundary: test_mode left free so that the timer propagates the clock through the clock gates"
}

# Add lines to the report; the timer's reports go to it by redirection, since a variable does not catch them here
proc note {text} {
  set file [open $::output a]
  puts $file $text
  close $file
}

# Collect the slice pins; clock and test controls carry no boundary path, nor does scan outside shift
set skip {clk scan_en test_mode}
if {$mode eq "func"} {
  lappend skip scan_in scan_out
}
close [open $output w]
note "run $flat_run"
note "mode $mode corner $corner"
note "parasitics $unannotated $drivers"
set all_pins {}
set all_leaf_pins {}
foreach instance $slice_instances {
  foreach direction {input output} {
    set pins {}
    set leaf_pins {}
    foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == $direction"] {
      set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
      if {$port in $skip} continue
      lappend pins $pin
      note "slice_pin [get_full_name $pin] $direction"

      # Time through the leaf pins inside the slice on the port's net: its loads, or its driver.
      # Record which port each leaf pin serves, because timers name a crossing net by either level.
      foreach leaf [get_pins -of_objects [get_nets [get_full_name $pin]] -filter "direction == $direction"] {
        if {[get_full_name $leaf] ne [get_full_name $pin]} {
          lappend leaf_pins $leaf
          note "slice_leaf [get_full_name $leaf] [get_full_name $pin]"
        }
      }
    }
    set all_pins [concat $all_pins $pins]
    set all_leaf_pins [concat $all_leaf_pins $leaf_pins]

    # Report the worst setup paths to each endpoint through these pins
    note "paths $instance $direction"
    report_checks -through $leaf_pins -path_delay max -group_path_count 100000 -endpoint_path_count 4 \
      -unique_paths_to_endpoint -format json -digits 4 >> $output
    puts "boundary: $instance ${direction}s: [llength $pins] pins, [llength $leaf_pins] leaf pins inside"
  }
}

# Worst hold path through any slice pin
note "hold"
report_checks -through $all_leaf_pins -path_delay min -format json -digits 4 >> $output
puts "boundary: [llength $all_pins] slice pins reported into $output"
puts "flat: session complete"
