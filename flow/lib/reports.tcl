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

# Count what must be zero in a finished layout, one "gate:" line each, for the CI gate
# drc_report: the router's last check of the layout, constraints: the functional SDC
proc report_gate {name drc_report constraints} {
  set block [ord::get_db_block]
  set lines {}

  # Read the constraints as sign-off does, with scan enable held low and the layout's own budgets taken off
  set ::flow_scan_free 0
  if {[info procs ::budgets_release] ne ""} {
    ::budgets_release
  }
  read_sdc $constraints
  set_propagated_clock [all_clocks]

  # Timing: worst setup and hold at each corner
  foreach corner [sta::scenes] {
    set corner_name [$corner name]
    lappend lines [format "gate: setup_slack_%s %.1f" $corner_name [expr {[sta::worst_slack_scene $corner max] * 1e12}]]
    lappend lines [format "gate: hold_slack_%s %.1f" $corner_name [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
  }

  # Constraints: endpoints without a check, and constraints that named nothing
  # An input port that feeds nothing is listed too, but has no path to check
  set unconstrained 0
  foreach line [split [with_output_to_variable_text {check_setup -unconstrained_endpoints -verbose}] "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} continue
    set port [get_ports -quiet $endpoint]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"} continue
    # An asynchronous input's first flop is bounded by set_max_delay alone
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]] > 0} continue
    incr unconstrained
  }
  lappend lines "gate: unconstrained_endpoints $unconstrained"

  # Macros: placed, fixed, inside the die and on the manufacturing grid
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set illegal 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
        || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
        || [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      incr illegal
    }
  }
  lappend lines "gate: illegal_macros $illegal"

  # Supplies: every power and ground pin on a net
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  lappend lines "gate: unconnected_supply_pins $unconnected"

  # Signal nets with two or more pins and no wire
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  lappend lines "gate: unrouted_nets $unrouted"

  # Router markers from its last check
  set markers -1
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  lappend lines "gate: router_markers $markers"

  set channel [open $::env(FLOW_OUTPUT)/reports/${name}_gate.rpt w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}
