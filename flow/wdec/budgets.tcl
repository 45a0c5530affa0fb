# Slice boundary budgets, top side

# Hold the top side of each slice boundary group to its budget (specification, Budgets, Slice boundary), so that
# placement keeps each spine register beside its slice's pins. These are layout constraints only: sign-off times the
# whole path through the slice's views, and the flat boundary check measures both sides.
# A budget into a slice ends at the slice pin, whose view adds its own setup there (negative where the slice clock
# arrives after the mean), so each pin's limit takes in that pin's setup in the slow view.
# A further 10 ps is kept for the crossing net's wire inside the slice, which flat timing counts to the top side.
# A budget out of a slice runs through the slice pin from the slice's clock pin, so each pin's limit takes in that pin's
# clock to output in the slow view. A path delay from the pin would start paths there and cut the hold paths through it.
# The limits are set pin by pin: with the group's fastest pin for all, the slowest row data pins of slice route 13
# (88 ps slower) were held to 172 ps on the top side instead of 260 ps, and the repair spent the top's margin on them.

set budgets_inside 10.0
set budgets_into {
  code_valid 230 code_last 320 code_set 320 code_scale 320 code_index 320
  book_valid 230 book_addr 320 book_data 320 drain_release 320 rst_n 320
  drain_read 210 drain_buffer 210 drain_row 210
}
# A derivative's settings may move a group's split
if {[info exists ::budgets_into_level]} {
  set budgets_into [dict merge $budgets_into $::budgets_into_level]
}
set budgets_out_of {
  code_credit 320 book_credit 320 tile_full 320 stat_conflict 320 row_valid 320 row_data 260
}

# Find each pin's smallest setup and smallest clock to output in the slice's slow view
proc slice_port_arcs {liberty} {
  set arcs {}
  set port ""
  set kind ""
  set in_table 0
  set channel [open $liberty]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)} $line -> name]} {
      set port $name
      set kind ""
      set in_table 0
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
      set kind [expr {$type eq "setup_rising" ? "setup" : ($type eq "rising_edge" ? "output" : "")}]
      set in_table 0
    } elseif {[regexp {(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line]} {
      set in_table 1
    } elseif {[regexp {(transition|power)\(} $line]} {
      set in_table 0
    } elseif {$in_table && $kind ne "" && ![string match *index_* $line] && [string match {*"*} $line]} {
      foreach value [regexp -all -inline -- {-?[0-9]+\.?[0-9]*(?:e-?[0-9]+)?} [regsub {^\s*values\(} $line ""]] {
        set key [list $kind $port]
        if {![dict exists $arcs $key] || $value < [dict get $arcs $key]} {
          dict set arcs $key $value
        }
      }
    }
  }
  close $channel
  return $arcs
}

# Take the budgets off again before a stage's final reports, which time as sign-off does
proc budgets_release {} {
  foreach pins $::budget_pins_into { unset_path_exceptions -to $pins }
  foreach pins $::budget_pins_out_of { unset_path_exceptions -through $pins }
  puts "budgets: released for the final reports"
}

set slow_view [lindex [dict get $slice_liberty ss] 0]
set port_arcs [slice_port_arcs $slow_view]
set slices [get_cells -filter "ref_name == wdec_slice" *]
set count 0
set ::budget_pins_into {}
set ::budget_pins_out_of {}
foreach {port budget} $budgets_into {
  set pins [get_pins -of_objects $slices -filter "lib_pin_name =~ $port*"]
  lappend ::budget_pins_into $pins
  foreach pin $pins {
    set key [list setup [get_property $pin lib_pin_name]]
    set setup [expr {[dict exists $port_arcs $key] ? [dict get $port_arcs $key] : 0.0}]
    set_max_delay [expr {$budget + $setup - $budgets_inside}] -ignore_clock_latency -to $pin
  }
  incr count [llength $pins]
}
foreach {port budget} $budgets_out_of {
  set pins [get_pins -of_objects $slices -filter "lib_pin_name =~ $port*"]
  lappend ::budget_pins_out_of $pins
  foreach pin $pins {
    set clock_to_output [dict get $port_arcs [list output [get_property $pin lib_pin_name]]]
    set_max_delay [expr {$budget + $clock_to_output}] -ignore_clock_latency -through $pin
  }
  incr count [llength $pins]
}
puts "budgets: top side of $count slice pins held to their budgets"
