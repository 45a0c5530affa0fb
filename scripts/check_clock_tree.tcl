# Clock tree check across both levels

set insertion_limit 650.0
set slice_skew_limit 60.0
set block_skew_limit 120.0

source [file dirname [info script]]/flat_setup.tcl
set corner [lindex $corners 0]
set tag "$level $mode [string toupper $corner]"

# Let the clock pass the clock gates in shift, because a gate whose test enable is held at 1 passes no edge in this timer
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  puts "clock: test_mode left free so that the timer propagates the clock through the clock gates"
}

# Collect the latency of every clock sink, midway between early and late
set status $flat_status
set groups {}
set untimed {}
set sinks [all_registers -clock_pins]
foreach pin $sinks {
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    lappend untimed $name
    continue
  }
  set group [expr {[regexp {^(u_slice_[a-z]+)/} $name -> instance] ? $instance : $level}]
  set is_macro [string match fakeram* [get_property [$pin instance] ref_name]]
  dict lappend groups $group [list $name $early $late [expr {($early + $late) / 2.0}] $is_macro]
}
puts "clock: $tag: [llength $sinks] clock sinks (register and SRAM clock pins), [llength $untimed] without a clock arrival"
if {[llength $untimed]} {
  puts "FAIL clock_untimed $tag: [llength $untimed] sinks get no clock, first [lrange $untimed 0 4]"
  set status 1
}

# Summarize one set of sinks: {count min max spread latest earliest}
proc summary {entries} {
  set sorted_mid [lsort -real -index 3 $entries]
  set sorted_late [lsort -real -index 2 $entries]
  set first [lindex $sorted_mid 0]
  set last [lindex $sorted_mid end]
  list [llength $entries] [lindex $first 3] [lindex $last 3] [expr {[lindex $last 3] - [lindex $first 3]}] \
    [lindex $sorted_late end] [lindex $first 0] [lindex $last 0]
}

# Insertion delay and skew inside each slice and each group of the top
set all {}
foreach group [lsort [dict keys $groups]] {
  set entries [dict get $groups $group]
  set all [concat $all $entries]
  lassign [summary $entries] count low high spread latest earliest_name latest_name
  set registers [lmap entry $entries { if {[lindex $entry 4]} continue; set entry }]
  lassign [summary $registers] - register_low register_high register_spread
  set insertion [lindex $latest 2]
  set verdict [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set status 1 }
  puts [format "%s clock_insertion %s %s: latest %.1f ps at %s (limit %.0f ps)" \
    $verdict $tag $group $insertion [lindex $latest 0] $insertion_limit]
  if {$group ne $level || $level eq "wdec_slice"} {
    set verdict [expr {$spread <= $slice_skew_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set status 1 }
    puts [format "%s clock_skew_slice %s %s: %.1f ps over %d sinks, %.1f to %.1f ps (registers alone %.1f ps), earliest %s, latest %s (limit %.0f ps)" \
      $verdict $tag $group $spread $count $low $high $register_spread $earliest_name $latest_name $slice_skew_limit]
  } else {
    puts [format "clock: %s top registers: %.1f ps spread over %d sinks, %.1f to %.1f ps" $tag $spread $count $low $high]
  }
}

# Skew across the block
if {$level eq "wdec"} {
  lassign [summary $all] count low high spread latest earliest_name latest_name
  set verdict [expr {$spread <= $block_skew_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set status 1 }
  puts [format "%s clock_skew_block %s: %.1f ps over %d sinks, %.1f to %.1f ps, earliest %s, latest %s (limit %.0f ps)" \
    $verdict $tag $spread $count $low $high $earliest_name $latest_name $block_skew_limit]
}

# Find the worst slew over every leaf pin that carries the clock, from buffers and gates to the sinks.
# Skip the slice pins before asking is_clock, which fails on a hierarchical pin.
# The is_clock filter of get_pins is not used, because it misses the pins behind clock gates.
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
    lappend tree_pins $pin
  }
}
set worst_slew 0.0
set worst_pin ""
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}

# Compare with a clock-path transition limit if the constraints set one
set limit ""
set file [open $sdc]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+).*-clock_path} $line -> value]
      || [regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $line -> value]} {
    set limit $value
  }
}
close $file
if {$limit eq ""} {
  puts [format "PASS clock_slew %s: worst %.1f ps at %s over %d tree pins; the constraints set no clock-path transition limit" \
    $tag $worst_slew $worst_pin [llength $tree_pins]]
} else {
  set verdict [expr {$worst_slew <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set status 1 }
  puts [format "%s clock_slew %s: worst %.1f ps at %s over %d tree pins (limit %.1f ps)" \
    $verdict $tag $worst_slew $worst_pin [llength $tree_pins] $limit]
}
if {[llength $tree_pins] < [llength $sinks]} {
  puts "FAIL clock_slew $tag: only [llength $tree_pins] tree pins found for [llength $sinks] sinks"
  set status 1
}

puts "clock: $tag: [expr {$status ? "FAIL" : "PASS"}] ($flat_run)"
puts "flat: session complete"
exit $status
