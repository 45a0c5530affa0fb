# Top setup

# The slice outline stage reads the slice's floorplan alone
if {$stage eq "slice_outline"} {
  read_views ss
  read_design wdec_slice $::env(FLOW_INPUT)
  return
}

# Slice views: the abstract of the placed slice, or the outline of its floorplan until that exists
# Load the typical corner too, because sign-off checks hold there and the slice abstract has a typical view
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "ss tt ff"}]
# A derivative's settings name the slice level that it is built around
if {![info exists ::slice_level]} {
  set ::slice_level wdec_slice
}
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "$root/build/$::slice_level/abstract"}]
set slice_lef $slice_views/wdec_slice.lef
if {![file exists $slice_lef]} {
  set slice_lef $root/build/$level/slice_outline/wdec_slice.lef
  puts "setup: no slice abstract yet, so the slice is the outline of its floorplan, $slice_lef"
}
set slice_liberty {}
foreach corner $corners {
  if {[file exists $slice_views/wdec_slice_$corner.lib]} {
    dict set slice_liberty $corner [list $slice_views/wdec_slice_$corner.lib]
  }
}
if {[dict size $slice_liberty] == 0} {
  puts "setup: no slice Liberty under $slice_views, so paths into and out of the slices are not timed"
}
read_views $corners [list $slice_lef] $slice_liberty
read_design wdec $::env(FLOW_INPUT)

# Read the functional constraints
# Scan enable and test mode stay free in the layout flow, so that shift paths get hold repair
set ::flow_scan_free 1
set ::clock_tree_built [expr {$stage ni {floorplan place clock}}]
read_sdc $root/constraints/wdec_func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the top side of the slice boundary to its budgets once the slice has a slow view
if {[dict exists $slice_liberty ss]} {
  source $root/flow/wdec/budgets.tcl
}

# Set wires and layers
# The trunk and the slice feeds run on M5 to M7
source $::kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
# The floorplan sets the layers once it has made the tracks
set ::level_signal_layers M2-M7
set ::level_clock_layers M5-M7
if {$stage ne "floorplan"} {
  set_routing_layers -signal $::level_signal_layers -clock $::level_clock_layers
}
set_dont_use $::kit_dont_use
