# Port paths for the hand-off comparison

# Append the worst late and early path of each port to a report, each behind a "port" line
# Inputs are reported from the port and outputs to it, so both views are judged on the same ends
proc report_port_paths {ports file} {
  close [open $file w]
  foreach name $ports {
    set port [get_ports $name]
    set direction [get_property $port direction]
    foreach delay {max min} {
      set mark [open $file a]
      puts $mark "port $name $direction $delay"
      close $mark
      if {$direction eq "input"} {
        report_checks -from $port -path_delay $delay -format full -digits 3 >> $file
      } else {
        report_checks -to $port -path_delay $delay -format full -digits 3 >> $file
      }
    }
  }
  puts "handoff: [llength $ports] ports reported into $file"
}
