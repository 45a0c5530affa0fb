# Flat port timing for the hand-off comparison

source [file dirname [info script]]/flat_setup.tcl
source [file dirname [info script]]/handoff_ports.tcl

# Stop where a level lacks its parasitics, since its port figures would mean nothing
if {$flat_status} {
  puts "FAIL handoff_flat $mode [lindex $corners 0]: parasitics missing"
  exit 1
}

report_port_paths $env(HANDOFF_PORTS) $env(HANDOFF_PATHS)
puts "flat: session complete"
