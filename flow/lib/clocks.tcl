# Clock tree helpers

# Report the insertion delay and skew over the register clock pins, and the arrival at macro clock pins
proc report_clock_tree {name clock} {
  set text ""
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times [lsort -real [dict values $pins]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    append text [format "clock %s corner %s registers %d insertion min %.1f mean %.1f max %.1f ps spread %.1f ps\n" \
      $clock $corner [llength $times] [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    set ranked [lsort -real -stride 2 -index 1 $pins]
    foreach {pin time} [concat [lrange $ranked 0 19] [lrange $ranked end-19 end]] {
      append text [format "  %8.1f %s\n" $time [get_full_name $pin]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach scene [sta::scenes] {
        append text "macro [$inst getName] clk, corner [$scene name]: "
        append text [with_output_to_variable_text [list report_arrival -scene [$scene name] -digits 1 [get_pins [$inst getName]/clk]]]
      }
    }
  }
  append text [with_output_to_variable_text {report_clock_skew -digits 1}]
  append text [with_output_to_variable_text {report_clock_latency -digits 1}]
  set channel [open $::env(FLOW_OUTPUT)/reports/${name}_clock.rpt w]
  puts -nonewline $channel $text
  close $channel
  foreach line [split $text \n] {
    if {[string match "clock *" $line]} {
      puts "stage: $line"
    }
  }
}
