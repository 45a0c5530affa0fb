# Slice boundary budgets, top side

# Hold the top side of each slice boundary group to its budget (specification, Budgets, Slice boundary), so that
# placement keeps each spine register beside its slice's pins. These are layout constraints only: sign-off times the
# whole path through the slice's views, and the flat boundary check measures both sides.
# A budget into a slice ends at the slice pin, whose view adds its own setup there (negative where the slice clock
# arrives after the mean), so the limit takes in the smallest setup of the group in the slow view.
# A further 10 ps is kept for the crossing net's wire inside the slice, which flat timing counts to the top side.

set budgets_inside 10.0
set budgets_into {
  code_valid 230 code_last 320 code_set 320 code_scale 320 code_index 320
  book_valid 230 book_addr 320 book_data 320 drain_release 320 rst_n 320
  drain_read 210 drain_buffer 210 drain_row 210
}
set budgets_out_of {
  code_credit 320 book_credit 320 tile_full 320 stat_conflict 320 row_valid 320 row_data 260
}

# Find the most negative setup of each input port in the slice's slow view
proc slice_port_setups {liberty} {
  set setups {}
  set port ""
  set in_setup 0
  set channel [open $liberty]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("?([^")\[]+)} $line -> name]} {
      set port $name
      set in_setup 0
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
      set in_setup [expr {$type eq "setup_rising"}]
    } elseif {$in_setup && $port ne ""} {
      foreach value [regexp -all -inline -- {-?[0-9]+\.?[0-9]*(?:e-?[0-9]+)?} [regsub {^\s*values\(} $line ""]] {
        if {[string match *values* $line] || [string match {*"*} $line]} {
          if {![dict exists $setups $port] || $value < [dict get $setups $port]} {
            dict set setups $port $value
          }
        }
      }
    }
  }
  close $channel
  return $setups
}

# Take the budgets off again before a stage's final reports, which time as sign-off does
proc budgets_release {} {
  foreach pins $::budget_pins_into { unset_path_exceptions -to $pins }
  foreach pins $::budget_pins_out_of { unset_path_exceptions -from $pins }
  puts "budgets: released for the final reports"
}

set slow_view [lindex [dict get $slice_liberty ss] 0]
set port_setups [slice_port_setups $slow_view]
set slices [get_cells -filter "ref_name == wdec_slice" *]
set count 0
set ::budget_pins_into {}
set ::budget_pins_out_of {}
foreach {port budget} $budgets_into {
  set pins [get_pins -of_objects $slices -filter "lib_pin_name =~ $port*"]
  lappend ::budget_pins_into $pins
  set setup [expr {[dict exists $port_setups $port] ? [dict get $port_setups $port] : 0.0}]
  set_max_delay [expr {$budget + $setup - $budgets_inside}] -ignore_clock_latency -to $pins
  incr count [llength $pins]
}
foreach {port budget} $budgets_out_of {
  set pins [get_pins -of_objects $slices -filter "lib_pin_name =~ $port*"]
  lappend ::budget_pins_out_of $pins
  set_max_delay $budget -ignore_clock_latency -from $pins
  incr count [llength $pins]
}
puts "budgets: top side of $count slice pins held to their budgets"
