# Stage reports

# Write what a report prints into a file under reports/
proc write_report {name script} {
  set text [with_output_to_variable_text $script]
  set channel [open $::env(FLOW_OUTPUT)/reports/$name w]
  puts -nonewline $channel $text
  close $channel
  return $text
}

# Return what a script prints
proc with_output_to_variable_text {script} {
  with_output_to_variable text [list uplevel #0 $script]
  return $text
}

# Report timing and area of a stage, and print its summary line
proc report_stage {name} {
  write_report ${name}_setup.rpt {
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew cap fanout input_pin} -format full_clock_expanded -digits 1
  }
  write_report ${name}_hold.rpt {
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew cap fanout input_pin} -format full_clock_expanded -digits 1
  }
  write_report ${name}_summary.rpt {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  flow_hook after_report $name
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  set area [rsz::design_area]
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
  puts [format "stage: %s wns %.1f ps tns %.1f ps hold %.1f ps cell area %.0f um2 core %.0f um2 instances %d" \
    $name $setup $tns $hold [expr {$area * 1e12}] $core_area [llength [[ord::get_db_block] getInsts]]]
}
