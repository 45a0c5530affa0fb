# SRAM pin timing check

source [file dirname [info script]]/flat_setup.tcl
set corner [lindex $corners 0]
set tag "$level $mode [string toupper $corner]"
set report $env(BOUNDARY_REPORT)
set guard 1.10
set status $flat_status

# Let the clock pass the clock gates in shift, as the other flat checks do
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# Collect the timed input pins of each SRAM type, clock pins aside
set macros {fakeram_256x128 fakeram7_64x256}
set sram_pins [dict create]
foreach macro $macros {
  set instances [get_cells -hierarchical -quiet -filter "ref_name == $macro" *]
  set pins {}
  foreach instance $instances {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
      lappend pins $pin
    }
  }
  puts "sram: $tag: $macro: [llength $instances] instances, [llength $pins] input pins"
  if {![llength $instances]} {
    puts "FAIL sram_pins $tag $macro: no instance found"
    set status 1
  }
  dict set sram_pins $macro $pins
}

# Report the worst path of one kind to a set of pins and read its slack, library figure and SRAM pin
proc worst_path {pins kind} {
  sta::redirect_string_begin
  report_checks -to $pins -path_delay $kind -digits 1 -fields {input_pin} -format full_clock_expanded
  set text [sta::redirect_string_end]
  set check [expr {$kind eq "max" ? "setup" : "hold"}]
  set library ""
  set slack ""
  set endpoint ""
  regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $check time" $text -> library
  regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack
  regexp -line {^\s*-?[0-9.]+\s+-?[0-9.]+ [v^] (\S+) \(fakeram[^)]*\)$} $text -> endpoint
  list $text $library $slack $endpoint
}

# Measure each check under the constraints as read
set output [open $report w]
puts $output "== run $flat_run, level $level, mode $mode, corner [string toupper $corner], constraints [file tail $sdc]"
set kinds [expr {$corner eq "ss" ? {max min} : {min}}]
set results {}
foreach macro $macros {
  set pins [dict get $sram_pins $macro]
  if {![llength $pins]} continue
  foreach kind $kinds {
    lassign [worst_path $pins $kind] text library slack endpoint
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    puts $output "\n== worst $check path to a $macro pin"
    puts $output [string trim $text]
    lappend results [list $macro $kind $check $library $slack $endpoint]
  }
}

# Measure the same end pins again with the SRAM checks left at their library figures, which gives the guard's share
foreach macro $macros {
  set_timing_derate -cell_check -early 1.0 [get_lib_cells */$macro]
  set_timing_derate -cell_check -late 1.0 [get_lib_cells */$macro]
}
foreach result $results {
  lassign $result macro kind check library slack endpoint
  if {$library eq "" || $slack eq "" || $endpoint eq ""} {
    puts "FAIL sram_pins $tag $macro $check: the report gave no library $check time, slack or endpoint"
    set status 1
    continue
  }
  lassign [worst_path [get_pins $endpoint] $kind] - typical
  set library [expr {abs($library)}]
  set typical [expr {$typical eq "" ? 0.0 : abs($typical)}]
  set ratio [expr {$typical > 0.0 ? $library / $typical : 0.0}]
  set verdict [expr {abs($ratio - $guard) < 0.01 && $slack >= 0.0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set status 1 }
  puts [format "%s sram_pins %s %s %s: slack %.1f ps at %s, library %s time %.1f ps against %.1f ps typical (ratio %.3f, guard %.2f)" \
    $verdict $tag $macro $check $slack $endpoint $check $library $typical $ratio $guard]
}
close $output

puts "sram: $tag: [expr {$status ? "FAIL" : "PASS"}] ($flat_run)"
puts "flat: session complete"
exit $status
