# Slice setup

set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "ss ff"}]
read_views $corners
read_design wdec_slice $::env(FLOW_INPUT)

# Read the functional constraints
# Scan enable stays free in the layout flow, so that shift paths get hold repair
# A derivative's settings may name functional constraints of its own
set constraints $root/constraints/wdec_slice_func.sdc
if {[info exists ::slice_constraints]} {
  set constraints $root/$::slice_constraints
}
set ::clock_tree_built [expr {$stage ni {floorplan place clock}}]
if {$stage eq "abstract"} {
  set ::flow_scan_free 0
} else {
  set ::flow_scan_free 1
}

# Drop the driving cells for the timing views, because the model would add the driver's delay to every arc
if {$stage eq "abstract"} {
  set source [open $constraints]
  set text [read $source]
  close $source
  set constraints $::env(FLOW_OUTPUT)/wdec_slice_views.sdc
  set copy [open $constraints w]
  puts $copy [join [lsearch -all -inline -not -glob [split $text \n] "set_driving_cell *"] \n]
  close $copy
}

read_sdc $constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Set wires and layers
source $::kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::kit_dont_use

# Route on M2 to M6 once the floorplan has tracks
proc set_slice_layers {} {
  set_routing_layers -signal M2-M6 -clock M4-M6
}
if {$stage ne "floorplan"} {
  set_slice_layers
}
